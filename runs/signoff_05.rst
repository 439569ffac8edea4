Sign-off 05: the whole run on the route 10 layout, and the memories as black boxes
==================================================================================

Layout: ``runs/route_10.rst``, rebuilt on a new machine with
``make gds THREADS=8`` from commit ``d18a8c4`` (flow of ``3396557``, RTL
frozen at ``0dcd585``) in 25 min; the layout timer read the same figures
as route 10 (setup -3.5 ps, TNS -0.044 ns, hold +10.2 ps).

Runs
----

===  ============================================  =========================================
run  command                                       what it judged
===  ============================================  =========================================
1    ``signoff run signoff/ldpc_tile.toml -j 5``   the whole run, alone on the machine but
     ``--out build/signoff/full``                  for runs 2 to 4 and the ECO trials of
                                                   ``route_11.rst``
2    ``--only drc,lvs -j 2`` with the memories     drc and lvs of the GDS that commit
     streamed as empty cells (a scratch            ``1c6a589`` streams
     configuration that differs from
     ``ldpc_tile_ci.toml`` only in ``files.gds``)
3    ``--only routing,macros,grid,sdc,``           grid (PASS, 774 s); stopped after 22 min,
     ``constrained,exceptions -j 2``               and run 4 started in its place
4    ``--only routing,macros -j 2``                macros (PASS, 2,590 s), routing (PASS,
                                                   6 of 6 items, 4,947 s)
===  ============================================  =========================================

Results of the whole run
------------------------

Times are from the start of run 1 (the order in which checks ended);
the N/A lines for rebuilt and frozen are left out of the excerpt.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 123 s
   PASS  design       14 of 14 items passed, 124 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        12 of 12 items passed, 270 s
           note: the runs took 91 s in all; over 40 s makes gatesim and mutants slow
   PASS  structure    7 of 7 items passed, 308 s
   PASS  coverage     3 of 3 items passed, 656 s
   PASS  equiv        6 of 6 items passed, 1147 s
   PASS  rtl          6 of 6 items passed, 2866 s
   PASS  placement    4 of 4 items passed, 6058 s
   PASS  lvs          7 of 7 items passed, 6330 s
   PASS  gatesim      16 of 16 items passed, 7048 s
   PASS  mutants      2 of 2 items passed, 7764 s
   PASS  crossings    8 of 8 items passed, 8548 s
   OPEN  drc          3 of 5 items passed, 10612 s
   FAIL  electrical   13 of 14 items passed, 14766 s
           fail pending/*: nothing fails under the pending row ldpc_tile:electrical:*: remove the row
   PASS  parasitics   3 of 3 items passed, 14802 s
   OPEN  slack        41 of 42 items passed, 14830 s
           fail setup/func/SS: -0.00645 ns (at least 0), u_in_packer.u_loader.write_word[0]$_SDFFE_PP0P_/QN
                to u_edge_mem.macro_wdata_q[3967]$_DFF_P_/D; 70 of 99686 endpoints miss, by 0.1459 ns in all
   PASS  corners      11 of 11 items passed, 14838 s
   PASS  power        4 of 4 items passed, 15944 s
           note: activity comes from a run without cell delays, so glitch power is left out

Run 1 was stopped at 5 h 16 min, at the session's landing limit, while a
timing session of the shift mode (``audit.tcl``) still ran. Not judged by
then: clocks, ir, goals, record, routing, macros, grid, sdc, constrained,
exceptions, levels and faults. Of these, grid passed in run 3 and macros
and routing in run 4 on the same layout; sdc, constrained and exceptions
passed on this layout in sign-off 04 (the landing check), and levels and
faults had nothing to judge there. Clock transition and port skew (clocks), IR drop,
the goals and the record have not been judged on a routed layout; their
rows stay in ``signoff/pending``.

* electrical: every item passed; its only failure is the pending row that
  sign-off 04 left for it, since no run had judged the route 10 layout.
  The row is removed. The worst data slew is 115.0 ps at
  ``rebuffer14060/A`` at SS, against 120 ps.
* slack: the figures of sign-off 04, to the picosecond. Worst setup by mode
  and corner (ns): func SS -0.0064, TT +0.0855, FF +0.1124; shift SS
  +6.49, TT +6.81, FF +6.99. Worst hold: func SS +0.0228, TT +0.0158, FF
  +0.0102. The ECO trials of ``route_11.rst`` found no clock-tree move that
  closes the loader's paths.
* bench: the eight runs took 91 s together here against 67 s in sign-off
  04, beside the drc, lvs and gate simulation runs; the frame spacing of the
  workload is 15,360 cycles and every frame of every run has a latency of
  17,080 cycles, spread 0.
* mutants: the four survivors of sign-off 02, 03 and 04 (``survivor 1``,
  ``26``, ``31`` and ``90``), each documented in ``signoff_02.rst``.

DRC and the memories
--------------------

In run 1, drc read the GDS of commit ``d18a8c4``, which carried each
memory's LEF abstract, and found the 36 markers of sign-off 03 and 04 inside
the memories (M4.S.2 and M4.W.5 between the abstract's own pins and supply
stripes). The kit has no GDS for the memories; the stock flow leaves them
as empty cells, and sign-off reads such a cell as a black box from its LEF
pins. From commit ``1c6a589`` the GDS merge streams them so. Run 2 judged
that GDS of the same layout:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1022 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
   FAIL  drc          3 of 4 items passed, 10465 s
           fail pending/*: nothing fails under the pending row ldpc_tile:drc:*: remove the row
           note: the deck ran on 256 of the die's 1276 windows; --seed draws others
           note: 255831 markers lie in 15 rules that stock blocks break too, and are not judged

No rule fails there; the pending row for drc is removed. Each run checked
256 of the die's 1,276 windows of 10 um, which the deck draws; the other
windows were not checked.

Open items after this record
----------------------------

``signoff/pending`` loses its rows for drc (nothing fails in run 2) and
electrical (nothing fails in run 1, where the stale row was the only
failure). Slack keeps its row with the same figures; clocks, ir and record
keep theirs, since no run has judged them on a routed layout; the two goal
rows stand as before, since the locked goals are the CNU_COUNT = 6 figures.
The landing check was not run again from a clean clone after these changes;
its last rehearsal passed on commit ``3396557`` (``signoff_04.rst``), and
the only flow change since, the GDS merge, was run on this layout (run 2).
