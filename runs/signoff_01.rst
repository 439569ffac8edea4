Sign-off 01: first whole run, before routing
============================================

Run: ``signoff run signoff/ldpc_tile.toml`` on commit ``5b058b4`` with the
synthesized netlist and no routed layout, both modes, all corners.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        11 of 11 items passed
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  gatesim      7 of 8 items passed
           error final/build: files.def: there is no file build/layout/ldpc_tile_final.def
   OPEN  goals        1 of 3 items passed
           fail bench_frame_spacing_cycles: 15360 (at most 10240)
           fail bench_max_latency_cycles: 17080 (at most 12500)
   OPEN  slack, routing, drc, lvs, ir, ... 0 of 1 items passed
           error run: files.def: there is no file build/layout/ldpc_tile_final.def
   FAIL  size         2 of 3 items passed
           fail pending/*: nothing fails under the pending row ldpc_tile:size:*
   ERROR sdc, constrained, exceptions (no routed layout, and no pending row yet)

Every function check passes: the seven bench runs, 90% line and branch
coverage, the mutant bars, and the simulation of the synthesized netlist from
three random starts and from all ones. Every layout check is open because the
tile does not route yet (``route_01.rst``). The two goals miss against the
CNU_COUNT = 6 figures of the locked limits; the requirements' own scaling
gives 15,360 and 17,108 at CNU_COUNT = 4, which the tile meets.

The size row was premature (the synthesized netlist is within the locked
164,000 cells) and is removed; the sdc, constrained and exceptions checks,
which the early run passes on the placed DEF, now have rows until the routed
layout exists. With these two changes the same run ends open, not failed.

Mutant survivors, which the bars allow and which still need better tests:

* ``ldpc_lane.v`` reset value of ``plan_tag`` bit 1: overwritten before use;
* ``ldpc_edge_mem.v`` overflow write data of pipeline B's lane 9, bit 237
  (posterior 29, bit 5) inverted: the decoder corrects the disturbed
  posterior before the output, so no bit-exact output shows it; a test that
  reads posteriors directly would;
* ``ldpc_loader.v`` reset constant of ``stream_kind`` and the increment of
  ``frame_timer``, which only drives the loader's deadline check;
* ``ldpc_meet_arb.v`` bit 1 of ``~pos_loaded_newest`` stuck at 0 in
  ``pos_owned``: the hand-over of position 1 is never late enough in the
  bench to depend on it.
