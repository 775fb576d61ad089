Hand-off views from a clean clone
=================================

We ran ``make handoff`` and then ``make -k check-handoff`` in a fresh clone of 3935f3b, whose build folder was a
copy of the ``make signoff`` build of 0631a05 (run record "Release: RTL freeze and make signoff from a clean
checkout"). The layout inputs are the same at both commits, so every stage stamp matched and no layout stage ran
again. Both commands ran at four threads (``PNR_THREADS=4``, and the timer's default of four).

.. code-block:: text

   git clone -q <repository> main && cd main          # 3935f3b, tree clean
   make handoff PNR_THREADS=4                         # 3 min 8 s
   make -k check-handoff PNR_THREADS=4                # 19 s

What make rebuilt
-----------------

The clone's files are newer than the copied build, so every rule that goes by file time ran again: the slice's
three timing views and abstract, the top's three timing views and abstract, the GDS of both levels, the four
per-mode SDC files and the flat timing check. The slice's views came out byte for byte as in the release build.
The GDS of both levels differ from the release build's only in the time stamps of the library and cell records.

.. list-table:: The hand-off set, before and after
   :header-rows: 1

   * - item
     - target of 56446af
     - this run
   * - SDC
     - ``constraints/crb_top.sdc`` and ``crb_slice.sdc``, which read procedures of the sign-off command
     - one SDC a mode and level, written by the timer on the routed level
   * - port budgets
     - none
     - ``budgets.rst``, by interface, direction and mode
   * - flat timing reports
     - both modes at SS and FF
     - the same
   * - top's TT view
     - built against the slice's TT view only if that existed
     - built against it always
   * - manifest
     - none
     - ``MANIFEST.rst``, 29 files, commit 3935f3b, tree clean
   * - read-back
     - none
     - ``make check-handoff``, three checks

The flat timing check already covered both modes at SS and FF, so it was left as it was:

.. code-block:: text

   mode   corner  setup WS  setup TNS   hold WS  hold TNS  (ps)
   func   ss          15.4        0.0      28.6       0.0
   func   ff         186.9        0.0      11.1       0.0
   shift  ss        4477.9        0.0      28.6       0.0
   shift  ff        4703.6        0.0      11.1       0.0
   flat_timing PASS

Read-back
---------

Every check passed on the folder.

.. code-block:: text

   handoff_lef crb_top: SIZE 449.28 x 236.79 um, 2321 signal pins and 2 supply pins, 2321 netlist ports, 2051 listed south pins
   handoff_lef crb_top PASS
   handoff_lef crb_slice: SIZE 84.096 x 142.83 um, 1217 signal pins and 2 supply pins, 1217 netlist ports, 0 listed south pins
   handoff_lef crb_slice PASS
   handoff_gds crb_top: top cell crb_top, 449.28 x 236.79 um, 248 cells
   handoff_gds crb_slice: 4 instances at (72, 92.88), (168.048, 92.88), (264.096, 92.88), (360.144, 92.88); 413486 instances and 316512 shapes inside, as in its own GDS
   cells without layout: fakeram7_256x34, fakeram7_64x256, fakeram7_64x28, fakeregfile_128x64, fakeregfile_64x64
   handoff_gds crb_top PASS

The LEF check holds each level's pins to the ports of its netlist and the supply pins to M9 (top) and M6 (slice),
and every pin of the south pin list to its layer and x on the south edge. The GDS check reads the merged GDS and the
slice's GDS with the layout reader of ``$PYTHON_EXE``, and holds the top cell, the R0 slice instances and their
origins to the LEFs and to the routed top's DEF.

The Liberty check reads each view in a timer session of its own, reports the cell, and times one instance of it
with zero external delay and a propagated clock:

.. code-block:: text

   handoff_liberty crb_top: 2321 ports in the netlist
   corner  outputs tied inputs no check clk-out max clk-out min   setup    hold  period  (ps)
   ss         1457   21    863      127       815.1       618.3   -65.9   448.6   984.6
   tt         1457   21    863      127       578.8       444.2   -59.7   320.6   797.6
   ff         1457   21    863      127       449.6       341.4   -47.2   248.6   693.5
   tied outputs: rq_rd_hdr[8:18,20:22,24:28,30:31]
   inputs without a check: cpl_be[0:63] cpl_hdr[0:13,15:18,20:22,44,48:71,80:95] scan_en
   handoff_liberty crb_top PASS
   handoff_liberty crb_slice: 1217 ports in the netlist
   ss          602    0    614        1       431.4       357.2    -4.4   211.1   914.9
   tt          602    0    614        1       299.6       245.4   -11.8   147.3   664.1
   ff          602    0    614        1       231.9       180.7   -13.5   110.9   578.4
   inputs without a check: scan_en
   handoff_liberty crb_slice PASS

An output without an arc passes only if a tie cell drives it in the netlist, as the 21 fixed read header bits are.
The inputs without a check drive nothing (``cpl_be`` and unused header bits) or are held by case analysis in
``func`` (``scan_en``). Every figure rests on the memories' typical views and is an estimate.

We also timed each level once with the written SDC and once with the source constraints, in both modes. The worst
slacks were equal in all eight sessions, for example the top in ``func``: setup +15.43 ps at SS, hold +30.55 ps at
SS and +11.05 ps at FF. This comparison was run by hand and is no check of the project.

Bad inputs
----------

Each read-back failed once on a damaged input.

.. code-block:: text

   # the pin list with cpl_data[8] and cpl_data[9] swapped (scripts/checks/damage.py swap_pins)
   FAIL cpl_data[9] is at M7 x = 75.3440 y = 0.000, not M5 x = 75.2760 on the south edge
   FAIL cpl_data[8] is at M5 x = 75.2760 y = 0.000, not M7 x = 75.3440 on the south edge
   handoff_lef crb_top FAIL

   # the slice's FF view written in a session with SS and FF loaded (CORNERS="ss ff" VIEW_CORNER=ff)
   ff          602    0    614        1       231.9       180.7   -13.5   110.9   914.9
   FAIL minimum period at ff 914.9 ps, not below tt 664.1 ps
   handoff_liberty crb_slice FAIL

   # the merged GDS with the slice instance at x = 264.096 um deleted
   FAIL 3 instances of crb_slice in crb_top, not 4
   FAIL instances at [(72.0, 92.88), (168.048, 92.88), (360.144, 92.88)], the DEF places them at [...]
   handoff_gds crb_top FAIL

   # a GDS that does not exist
   FAIL no GDS build/handoff/crb_top/missing.gds
   handoff_gds FAIL

The second case is the hazard that the views avoid by writing one corner a session. In this timer the
multi-corner FF view kept the fast clock-to-output, so the first version of the check, which compared only
clock-to-output, passed it. The only difference was the clock pin's minimum period, 914.9 ps instead of 578.4 ps,
and the check now compares that too.

Not checked
-----------

* The GDS check compares the instance and shape counts of the merged slice with its own GDS, not the geometry.
  The sign-off command's deck checks the geometry.
* The timing views are of mode ``func`` only. Mode ``shift`` is handed over as SDC and flat reports.
* The sign-off command was not run, since no layout changed.
