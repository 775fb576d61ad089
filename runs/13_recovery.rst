Cell recovery: delay cells and hold repair, and release 1.1
===========================================================

Release 1.0 (1c4c3ba) was signed off at both levels, but its routed top held 93,880 placed cells, 28,636 of them
delay cells, and its slice 27,653 with 6,255. This record covers the census of those cells, the runs that found
and removed their causes, the removal of the registers that load a constant, and the release run of e442650,
which is release 1.1.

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

Release 1.1
-----------

``make signoff`` from a clean clone of e442650, with an empty build folder, is under way at the time of this
section; its sign-off lines and the census of its layout follow here once it ends.
