Sign-off 07: the route 12 layout, judged in groups side by side
================================================================

Layout: ``runs/route_12.rst`` (flow of commit ``0366032``, RTL frozen at
``0dcd585``): route 10 with its M8 and M9 straps laid again after routing.
Its cells and signal wires are those of route 10 (the final DEF's
COMPONENTS and NETS sections are equal), and only the supply wiring
changed.

A whole run of this layout takes longer than a session's landing limit,
since a run starts its heavy OpenROAD sessions one at a time (sign-off 06).
Separate runs each start their own, so the checks were split into groups,
each with its own ``--out`` and ``--record``, started side by side from the
same checkout. No group ran every check, so no run of this record is a
sign-off, and the verdict of each is PARTIAL at best.

Runs
----

Every command is ``signoff run signoff/ldpc_tile.toml --record`` with the
options below; ``build/signoff/`` is the build folder's.

===  ======================================================  =====  ============================================
run  ``--only`` and ``--out``                                ``-j``  outcome
===  ======================================================  =====  ============================================
1    lock,size,design,bench,structure,coverage,equiv,rtl,    4      stopped after equiv, to free memory for the
     gatesim,mutants,goals,frozen,rebuilt,levels,faults,            layout checks (below); its figures were not
     antenna; ``s1``                                                written
2    drc,lvs,placement,grid,routing,macros; ``s2``           4      started twice; both times the kernel ended
                                                                    its process for want of memory (below);
                                                                    the second judged placement, grid, LVS and
                                                                    macros first
3    power,ir,crossings,parasitics; ``s3``                   2      crossings and power PASS; stopped at the landing limit with ir queued behind its timing sessions
4    slack,corners,electrical; ``s4``                        2      slack OPEN, electrical and corners PASS
5    routing; ``s5``                                         1      stopped in its 14th tile, to keep memory for
                                                                    runs 3, 4 and 7
6    rtl,goals,levels,faults; ``s6``                         2      stopped at its start, to free memory for run 7
7    drc; ``s7``                                             4      drc PASS; record ERROR (no figure)
===  ======================================================  =====  ============================================

A run of the clocks, sdc, constrained and exceptions checks on the route 10
layout (``--only clocks,sdc,constrained,exceptions -j 4``) had timed five of
its six sessions when it was stopped, also for memory; the checks need two
audit sessions of about an hour after the six, so it could not have ended
inside the session.

Memory
------

The machine has 47 GB. Each run's own process grew to 2 to 10 GB and each
OpenROAD session to 4 to 9 GB, and with five runs and the DRC windows side by
side the kernel's out-of-memory killer ended three processes: run 2's own
process twice (during the drc check, once after placement, grid, LVS and
macros had passed and its routing check's tile had been killed, once in its
DRC windows) and the first routing tile of run 2. Runs 1, 5 and 6 and the
clocks run were stopped by hand after that, so that the kernel would not
end the runs that judge the changed layout (drc, IR, slack).

Results
-------

.. code-block:: text

   run 1  PASS  lock         2 of 2 items passed, 0 s
          PASS  design       14 of 14 items passed, 172 s
          PASS  size         2 of 2 items passed, 176 s
          PASS  structure    7 of 7 items passed, 372 s
          PASS  bench        12 of 12 items passed, 490 s
                  note: the runs took 105 s in all; over 40 s makes gatesim and mutants slow
          PASS  coverage     3 of 3 items passed, 766 s
          PASS  equiv        6 of 6 items passed, 983 s
          N/A   rebuilt, frozen, antenna
   run 2  PASS  placement    4 of 4 items passed, 415 s
          PASS  grid         7 of 7 items passed, 1109 s
          PASS  lvs          7 of 7 items passed, 1530 s
          ERROR routing      5 of 6 items passed, 1950 s
                  error rules: openroad exited with -9 (ended by the kernel for memory)
          PASS  macros       11 of 11 items passed, 2148 s
   run 3  PASS  crossings    8 of 8 items passed, 2529 s
          PASS  power        4 of 4 items passed, 10589 s
          (ir not reached)
   run 4  PASS  electrical   13 of 13 items passed, 11455 s
          OPEN  slack        41 of 42 items passed, 11482 s
                  fail setup/func/SS: -0.00566 ns (at least 0),
                  u_in_packer.u_loader.write_word[0]$_SDFFE_PP0P_/QN to
                  u_edge_mem.macro_wdata_q[3223]$_DFF_P_/D; 61 of 99686 endpoints miss,
                  by 0.1223 ns in all
          PASS  corners      11 of 11 items passed, 11498 s
          figures: period_ns=0.6779 setup_slack_ns=-0.00566 hold_slack_ns=0.010212
   run 7  PASS  drc          3 of 3 items passed, 5650 s
                  note: black boxes with no layout, taken as their LEF pins
                  note: the deck ran on 256 of the die's 1276 windows; --seed draws others
                  note: 342470 markers lie in 15 rules that stock blocks break too, and are not judged
          ERROR record       0 of 1 items passed: the checks that ran gave no figure

What the runs found
-------------------

* slack: -5.66 ps at func SS, 61 endpoints, TNS 0.122 ns, against
  -6.45 ps, 70 and 0.146 ns on route 10 in sign-off 06; hold +10.2 ps at
  func FF as before. The layout timer read the opposite (-5.8 ps against
  -3.5 ps, ``runs/route_12.rst``); the two extractions differ on the new
  straps, and the figure that counts is sign-off's. The worst path is still
  the loader's select into the edge memory's input stage.
* drc passes with the new straps. Read by hand before the verdict, the
  first 96 windows of run 2 (the same windows as sign-off 06) held the
  same rules as sign-off 06, with more markers of V7.M8.AUX.2 (54,955
  against 13,643: more vias between M7 and M8); the check counts that rule
  among those that stock blocks break too.
* grid, LVS, macros, placement, crossings, power, electrical and corners
  pass on the new supply wiring.
* IR: not judged. Run 3 had passed power and was timing its fourth
  session when the runs were stopped at the landing limit, with the IR
  check still waiting. The sign-off's own IR scripts of sign-off 06
  (``build/signoff/full/ir/VDD.tcl`` and ``VSS.tcl``: sign-off 06's power
  figures for the same cells), pointed by hand at run 3's export of route 12
  (``build/signoff/s3/layout/final.odb``) and at the feed points of the
  committed ``signoff/ldpc_tile.power.toml`` (a 2.0 um square at each
  point), read 1.78% on VDD (12.5 mV) and 1.46% on VSS (10.2 mV) against
  3%. That is a reading, not the check's verdict.

Not judged on this layout, and why
----------------------------------

* gatesim, mutants, rtl and goals: run 1 was stopped first. The netlist is
  route 10's (the final DEF's cells and nets are equal), on which sign-off
  06 passed gatesim, mutants and rtl and its goals run judged the goals.
* routing: its tile was ended by the kernel in run 2, and run 5 was
  stopped. No signal wire changed from route 10, whose routing passed in a
  side run of sign-off 05; the new M8 and M9 hold no signal wire.
* clocks, sdc, constrained and exceptions: see the clocks run above. The
  clock tree is route 10's; clocks has not been judged on any routed
  layout, and sdc, constrained and exceptions passed in sign-off 04.
* ir: above.
* levels and faults: in runs 1 and 6, both stopped.
* record: each group wrote its figures to ``runs/signoff.csv``; the drc
  group has none, so its record item could not run.
