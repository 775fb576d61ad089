Cell recovery: delay cells and hold repair, and release 1.1
===========================================================

Release 1.0 (1c4c3ba) was signed off at both levels, but its routed top held 93,880 placed cells, 28,636 of them
delay cells, and its slice 27,653 with 6,255. This record covers the census of those cells, the runs that found
and removed their causes, the removal of the registers that load a constant, the release run of e442650, whose
flat timing failed, the repair of the ports that followed, and the release run of 7ef564b, which is release 1.1.

.. image:: 13_release_top.png
   :width: 600

Census of release 1.0
---------------------

``make cell-census CENSUS_FROM=<release build of 1c4c3ba> CENSUS_BEFORE=4_cts CENSUS_PARASITICS=placement
CENSUS_STRIP=1`` read the release build. Its clock tree stage had repaired hold before the global route stage
repaired it again, so the census took the hold cells out of the tree stage's database (10,668 of 10,884) and timed
it at FF and SS with no margin.

.. code-block:: text

   census: crb_top 93880 placed cells in 10 kinds, 28636 delay cells
   census: crb_slice 27653 placed cells in 10 kinds, 6255 delay cells
   census: crb_top 10605 endpoints, 23121 hold delay cells, 5515 other delay cells
   census: crb_slice 3652 endpoints, 4983 hold delay cells, 1272 other delay cells

   class (crb_top)                     endpoints  ff_worst ff_median  ss_worst ss_median   skew_ps delay_hold delay_other
   input port cpl                            549     -55.9     -33.1     -80.9     -60.6         -       1866         0
   lockup latches and scan paths            7608     -26.4       6.1      -6.3      13.6     -58.1      11853        34
   register to register in a unit           2012     -13.0       7.3      -3.3      15.0     -48.6       2961       188
   slice output pin to register (met the margin before repair)   0         -         -         -         -   2065      1974

The plan's section "Delay cells and hold repair" has the tables by class. Scan shift paths were 7,608 of the top's
10,605 endpoints and took 12,462 delay cells. 5,704 delay cells served endpoints that had met the margin at the
tree stage: the global route stage's setup repair had sized 5,013 cells again, and its hold repair then found
4,474 endpoints and inserted 10,768 cells. 5,515 delay cells at the top were small buffers of setup and slew
repair, not hold cells.

Runs
----

Each run below changed the flow from the one before. Runs A to D used the slice views of the session's first build,
as the checkout held it, so their top figures are for comparison only.

.. list-table:: Trial runs (flow's own reports; placed cells and delay cells from the kinds census)
   :header-rows: 1
   :widths: 6 44 25 25

   * - run
     - change
     - top
     - slice
   * - A
     - hold repaired once, at global route; delay cells barred from setup and slew repair; scan runs regrouped by
       clock leaf in order of their mean place
     - global route: 83,215 placed, 15,801 delay cells, setup +2.9 ps, hold -0.6 ps
     - global route: 24,237 placed, 2,133 delay cells
   * - B
     - next leaf one that the clock reaches no later; no padding of ends that meet the margin
     - global route: 75,554 placed, 8,895 delay cells; final setup +13.4 ps, hold +5.6 ps
     - final: 23,617 placed, 1,389 delay cells; sign-off timing: setup +79.0 ps, hold +14.0 ps
   * - B2
     - B, with the timing-driven placement's buffers taken out
     - global route: 73,048 placed, 8,674 delay cells, setup -10.8 ps
     - not run
   * - C
     - B on B's own slice views
     - final: setup -12.1 ps, hold -1.8 ps; sign-off timing: setup -3.0 ps, hold -28.1 ps (SS) at 220 input ports
     -
   * - D
     - timing repaired once more on the top's extracted routes, constraints read after the parasitics
     - sign-off timing: setup -2.6 ps (tag table read data to the enable of ``u_line_gate``), hold met
     -
   * - E
     - D with the constant registers removed (817ed85)
     - final: setup -5.1 ps (``rel_ready`` to the merge's output stage), hold +4.7 ps
     - final: 23,787 placed, 1,405 delay cells, setup +79.3 ps, hold +12.5 ps
   * - F
     - E with a clock buffer before the output stage's gate
     - final: setup -32.3 ps
     -
   * - G
     - E, hold repair keeping the setup margin
     - final: setup -5.7 ps
     -
   * - H
     - G, ``rel_ready`` timed 20 ps later before routing
     - final: ``rel_ready`` paths +11.8 ps, tag table to ``u_line_gate`` -6.8 ps
     -
   * - I
     - H, clock gate enables against 20 ps more setup uncertainty before routing (e442650)
     - final: setup +10.6 ps, hold +5.3 ps, 76,534 placed, 11,210 delay cells; sign-off timing: every slack item met
     - as E

Run A took the top's hold cells from 23,121 to 15,763 at global route. Grouping by leaf put 12,725 of 19,405
shift paths within one leaf, against 7,371, but scan shift paths were still the largest class (3,444 endpoints and
4,428 delay cells). Run B took the next leaf from the following six that the clock reaches no later than the
present one, where there is one, and left ends that meet the margin alone. The top then held 8,891 hold cells at
global route and the slice 1,298 at its end, 360 of them on scan shift paths.

Run B2 removed the 7,400 buffers that timing-driven placement leaves in the top. It saved 2,500 more cells, but
global route ended 10.8 ps short of setup, so the placement stayed as it was.

Run C found what run B's flow could not see. Sign-off's port budgets count from the register nearest the mean clock
arrival, and on the extracted routes that register was another one than on the global routes. The input ports'
hold moved with it, and 220 to 280 of them missed by up to 28 ps at sign-off, while the flow's final report read
-1.8 ps. The route stage of the top now extracts, reads the constraints again, repairs setup and then hold with
5 ps of margin, and routes again the nets of every cell that it changed, placed, sized or wired anew (run D: 514
hold cells, 1,050 nets). The final report reads the SPEF before the constraints, as sign-off does.

Two paths were then left, each a few ps short in one run and not in another. ``rel_ready`` has sign-off's 550 ps
and fans out to the 601 registers of the merge's output stage. In run E, hold repair at global route had put delay
cells on that fan-out (a ``BUFx2`` at the port, two more inside, an ``HB3xp67`` at the register input) for shorter
paths into the same registers, and the extracted routes read the worst path 12.7 ps worse than global route had. Run F delayed the
stage's clock by a buffer before its gate, and lost 32 ps: hold repair then put more delay cells on ``rel_ready``'s
own paths. It was taken back. Keeping the setup margin in hold repair (run G) did not move the cells, since global
route had shown enough slack. Timing ``rel_ready`` 20 ps later before routing (run H) did, and its paths ended
+11.8 ps. The other path runs from a tag table bank's read data to the enable of ``u_line_gate``, whose gate sits
near the root of the tree, about 310 ps before the memory's clock. With 20 ps more setup uncertainty at the gates'
clock pins before routing (run I) the top's setup ended +10.6 ps. The router's own tuning of the routed tree, tried
on run E's routes, made setup worse in its round (-20.5 ps) and undid it.

Correlation of hold
-------------------

The flow's 20 ps hold margin was measured before it was kept. On the release build of 1c4c3ba each endpoint's
hold slack at global route (the stage's database routed globally once more) was set against the same endpoint's on
the extracted routes, for the endpoints under 40 ps at global route. The database's own global routes gave figures
within 2.5 ps of these.

.. list-table:: Final minus global-route hold slack at FF (ps, negative is worse on the routes)
   :header-rows: 1

   * - level
     - endpoints
     - worst
     - 0.1th percentile
     - 1st percentile
     - median
   * - ``crb_top``
     - 22,641
     - -26.3
     - -16.2
     - -9.3
     - +0.4
   * - ``crb_slice``
     - 8,882
     - -16.5
     - -8.1
     - -4.5
     - +0.2

The worst top endpoints were scan inputs in ``u_merge``. Sign-off read the top's hold 3.9 ps better than the flow's
final report at FF and 4.8 ps better at SS, and the slice's 0.4 ps worse. The margin at global route stays at
20 ps, and the 5 ps on the routes covers the gap to sign-off.

Constant registers
------------------

The RTL change of 817ed85 removes the 146 registers of the top and the one of the slice that loaded a constant.
``make cell-census`` then reports none at either level (top 51,759 cells and 19,259 registers, slice 19,147 and
6,299). The locked testbench passed on it with the release's figures (bench 15 of 15 at the top, 9 of 9 in the
slice, 64 bytes per cycle on both streams, latency 15), coverage 99.64% of lines and 98.67% of branches at the top
and 100% in the slice, mutants 30 of 30 and 19 of 20 at the top, 27 of 30 and 19 of 20 in the slice. A copy of the
bench that ran the old and the new RTL side by side and compared every port of the top and of the four slices in
every cycle of the twelve runs found no difference after the first clock edge. The slice's placed netlist and both
synthesized netlists were proven equal to the new RTL. The write header's 48 fixed bits are now tie cells at the
top's ports, and the sign-off configuration lists them as constant outputs, as it lists the read header's.

Census targets
--------------

``make census-targets`` holds the census and the top's sign-off power and IR drop to the recovery's targets. On
release 1.0's census and sign-off report it fails as it should:

.. code-block:: text

   FAIL crb_top delay cells: 28636 (at most 14300)
   FAIL crb_top placed cells: 93880 (at most 80000)
   FAIL crb_slice delay cells: 6255 (at most 3100)
   FAIL crb_slice placed cells: 27653 (at most 24500)
   FAIL crb_top power_mw: 393.526 (below 393.5)
   pass crb_top drop/VDD: 2.4064 (at most 2.41)
   pass crb_top drop/VSS: 2.3156 (at most 2.32)
   census targets: FAIL, 2 of 7 met

Release run of e442650
----------------------

``make signoff`` from a clean clone of e442650, with an empty build folder, gave SIGNOFF PASS at both levels, and
every step passed but one: flat timing missed at both corners.

.. code-block:: text

   SIGNOFF PASS crb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   mode   corner  setup WS  setup TNS   hold WS  hold TNS  (ps)
   func   ss          -4.3      -27.7       8.4       0.0
   func   ff         169.9        0.0      -2.3     -27.6
   FAIL func ss: setup slack -4.3 ps, TNS -27.7 ps
   FAIL func ff: hold slack -2.3 ps, TNS -27.6 ps
   census targets: PASS, 7 of 7 met
   failed: flat timing
   15 passed, 1 failed

Every failing path was a port path. Setup failed from ``rel_ready`` to the merge's output stage, hold at
``rq_rd_hdr`` outputs from the splitter's output registers. Sign-off sees each slice as a macro, so its port budgets
count from the register nearest the mean clock arrival at the top's own registers. Flat timing counts them from the
mean over the registers of both levels, and the slices' registers see the clock later than the top's: the means were
620.6 and 636.0 ps at SS and 335.3 and 345.2 ps at FF (late arrivals, clock skew step of the same run). The flow's own
timing of the routed top read ``rel_ready`` at +10.6 ps and ``rq_rd_hdr[122]`` at +5.7 ps, flat timing at -4.3 and
-2.3 ps: 15 and 8 ps apart, as the two means are. e442650 is not a release.

Flat timing and the port budgets
--------------------------------

.. list-table:: Runs on the top's routes (the slice as in e442650)
   :header-rows: 1
   :widths: 6 44 50

   * - run
     - change
     - result
   * - J
     - repair on the extracted routes times the inputs' setup 16 ps and the outputs' hold 10 ps later, the
       measured gap of the two means rounded up
     - flow: setup +11.4 ps, hold +5.7 ps; flat: hold +5.7 ps at FF, setup -4.5 ps at SS on ``rel_ready``, which
       repair could not mend
   * - K
     - J, with the offsets from the clock tree on
     - global route: setup -17.1 ps against the offset budgets; the router left one short between two nets, so
       extraction stopped. Not taken.
   * - L
     - J, and hold cells that stand on a setup miss and whose paths all hold more than the cell's delay and the
       5 ps margin are taken out (7ef564b)
     - one cell taken out, a ``BUFx2`` at ``rel_ready``'s port with 58 ps of hold at FF; flow and flat: setup
       +14.2 ps at SS, hold +6.2 ps at FF; sign-off slack 36 of 36; 76,812 placed and 11,479 delay cells

In run J, ``rel_ready``'s worst path ran through a hold buffer that global route's repair had put at the port, then
through a buffer tree to the 601 registers. Every path from the port held 58 ps at FF, so the buffer served no
check. Repair does not take out a buffer whose input is a port's net, so the route stage moves its loads to the
port's net and deletes it. The top's hold repair on the routes then added 303 delay cells to outputs for the 10 ps
offset.

Release 1.1
-----------

``make signoff`` from a clean clone of 7ef564b, with an empty build folder, took 105 minutes and gave SIGNOFF PASS
at both levels, with every step passing. The layout is that of run L: the flow's reports and the census read the
same figures as there.

.. code-block:: text

   --- slice to GDS and views: pass (59 s)
   --- top to GDS: pass (371 s)
   SIGNOFF PASS crb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   mode   corner  setup WS  setup TNS   hold WS  hold TNS  (ps)
   func   ss          14.2        0.0       9.6       0.0
   func   ff         181.0        0.0       6.2       0.0
   shift  ss        4441.4        0.0       9.6       0.0
   shift  ff        4668.2        0.0       6.2       0.0
   flat_timing PASS
   pass crb_top delay cells: 11479 (at most 14300)
   pass crb_top placed cells: 76812 (at most 80000)
   pass crb_slice delay cells: 1405 (at most 3100)
   pass crb_slice placed cells: 23787 (at most 24500)
   pass crb_top power_mw: 392.457 (below 393.5)
   pass crb_top drop/VDD: 2.4086 (at most 2.41)
   pass crb_top drop/VSS: 2.316 (at most 2.32)
   census targets: PASS, 7 of 7 met
   16 passed, 0 failed

Sign-off read the slice at setup +93.7 ps (SS) and hold +12.2 ps (FF), 81.0 mW and a drop of 0.31% (VDD) and 0.29%
(VSS), and the top at setup +14.6 ps (SS, a tag table bank's read data to the enable of ``u_line_gate``), hold
+6.0 ps (FF), skew 84.4 ps at its own registers, 392.5 mW and a drop of 2.41% and 2.32%. The top's drop reads
2.4086% and 2.3160% against release 1.0's 2.4064% and 2.3156%: within the target as it is stated, to two decimals,
and 0.002 points higher on VDD. Flat skew was 86.8 ps at SS and 67.1 ps at FF (limit 100 ps). The top's testbench,
coverage and mutant figures equal release 1.0's but for the line and branch counts, which the removed registers
changed (the testbench notes give them).

Census after
~~~~~~~~~~~~

The release build's census reads the global route stage's database before hold repair, with global-route
parasitics, where release 1.0's was read at the tree stage with placement parasitics, so the slack of the two
columns of endpoints is not comparable one to one; the delay cells are, since both are counted in the routed
database.

.. list-table:: Hold endpoints under the 20 ps margin before repair, and all delay cells, by class
   :header-rows: 1

   * - class
     - endpoints, 1.0
     - delay cells, 1.0
     - endpoints, 1.1
     - delay cells, 1.1
   * - ``crb_top``: scan shift paths and lockup latches
     - 7,608
     - 12,634
     - 3,473
     - 3,990
   * - registers in one unit
     - 2,012
     - 7,112
     - 2,287
     - 3,984
   * - slice output pins to registers
     - 14
     - 4,096
     - 71
     - 74
   * - input ports
     - 781
     - 2,343
     - 1,156
     - 2,824
   * - output ports
     - 2
     - 1,449
     - 4
     - 290
   * - memory inputs
     - 188
     - 521
     - 161
     - 317
   * - other (setup and slew repair's delay cells with no hold endpoint)
     - 0
     - 481
     - 0
     - 0
   * - total
     - 10,605
     - 28,636
     - 7,152
     - 11,479
   * - ``crb_slice``: scan shift paths
     - 2,950
     - 3,442
     - 520
     - 509
   * - memory inputs
     - 460
     - 1,000
     - 609
     - 607
   * - input ports
     - 208
     - 907
     - 255
     - 264
   * - registers, output ports, other
     - 34
     - 906
     - 30
     - 25
   * - total
     - 3,652
     - 6,255
     - 1,414
     - 1,405

Delay cells per class count every delay cell that the census traces to the class, whatever step placed it. The
scan shift paths, the cells placed for endpoints that had met the margin, and the delay cells of setup and slew
repair account for most of the recovery. The top's input ports took more cells than in release 1.0, and their
endpoints under the margin rose from 781 to 1,156. The outputs' 290 cells include 233 that the route stage placed
for the 10 ps flat offset at outputs that had met the margin before repair. The census's own tables of the release
build:

.. code-block:: text

   class (crb_top)                                 endpoints  ff_worst ff_median  ss_worst ss_median   skew_ps delay_hold delay_other
   input port cfg                                        131     -58.8     -41.9     -92.1     -86.9         -       200         0
   input port cpl                                        549    -115.0     -93.6    -160.3    -135.2         -      1959         0
   input port dsc                                        100     -44.9     -40.8     -79.0     -73.9         -       204         0
   input port rel                                        319       1.5      12.1         -         -         -       406         0
   lockup latches and scan paths                        3473    -116.9       6.0    -121.4       5.3    -147.9      3934         2
   memory input                                          161     -47.3       2.1       9.6      17.4     -96.7       283         1
   register to register in a unit                       2287     -82.3     -18.9     -82.1     -13.5    -120.4      3852         0
   slice output pin to register                           71       1.9      11.2         -         -    -217.0        70         0
   total                                                7152                                                       11476         3

   class (crb_slice)                               endpoints  ff_worst ff_median  ss_worst ss_median   skew_ps delay_hold delay_other
   input port cw                                         192     -12.0       4.1     -26.1      -5.5         -       122        78
   input port da                                          47      -8.1      -6.1     -20.7     -16.9         -        41         7
   lockup latches and scan paths                         520      -4.6      12.8         -         -     -34.9       509         0
   memory input                                          609     -18.0       5.0         -         -     -23.4       578         0
   register to register in a unit                         27      16.0      18.8         -         -     -20.0        23         0
   total                                                1414                                                        1316        89

This excerpt keeps the larger rows, and the totals count every row. ``make cell-census`` writes the full tables
to ``build/crb_top/census``.

The layout picture above is of this release's top.
