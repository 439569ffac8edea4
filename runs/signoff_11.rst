Sign-off 11: the repaired tile after ECO 02, one whole run
==========================================================

Layout: ECO 02 (``runs/eco_02.rst``), the A0 repairs with the ring reset
synchronized in both directions and three stronger clock leaves, as gates
on route 14's final database. Design: the repaired RTL and bench of
``eco/a0_repairs``; configuration ``signoff/ldpc_tile_a0_repairs.toml``.
The run is one ``signoff run signoff/ldpc_tile_a0_repairs.toml -j 4
--record``, started from commit ``da3dd26`` on the build folder of
sign-off 10's machine, brought up to date by ``make eco_layout eco_synth
THREADS=8`` and ``make eco_bench``, with nothing heavy beside it.

Result
------

Every item of every check passes but one: the clocks check fails on the
pending row of the port skew, which was written for sign-off 10's miss and
under which nothing fails any more. The verdict is therefore SIGNOFF FAIL,
not OPEN. The row was removed after the run (``signoff/pending`` held no
other row, and is gone), so no item of this layout is known to fail, but no
run has printed SIGNOFF PASS for it yet. Notes are shortened.

.. code-block:: text

   PASS  lock 2 of 2, size 2 of 2 (60 s), design 14 of 14 (68 s),
         bench 12 of 12 (126 s), structure 7 of 7 (154 s)
   PASS  frozen       7 of 7 items passed, 896 s
           note: placement: frozen.except allows 47 changes
           note: clock_tree: frozen.except allows 37 changes
   PASS  coverage 3 of 3 (922 s), equiv 6 of 6 (933 s), rtl 6 of 6 (1852 s),
         placement 4 of 4 (1882 s), lvs 7 of 7 (2018 s), grid 7 of 7 (3669 s),
         gatesim 16 of 16 (3943 s)
   PASS  mutants      2 of 2 items passed, 4929 s
           note: survivors ldpc_meet_arb.v:311, ldpc_loader.v:109,
           ldpc_loader.v:417; 28 set aside by rule
   PASS  crossings    8 of 8 items passed, 5794 s
   PASS  drc 3 of 3 (6078 s), electrical 13 of 13 (6498 s), parasitics
         3 of 3 (6507 s), slack 42 of 42 (6520 s), corners 11 of 11 (6522 s),
         macros 11 of 11 (8711 s), power 4 of 4 (8714 s), exceptions 3 of 3
         (10213 s), constrained 19 of 19 (10216 s)
   FAIL  clocks       16 of 17 items passed, 10217 s
           fail pending/port_skew/func/FF/clk: nothing fails under the
           pending row ldpc_tile:clocks:port_skew/func/FF/clk: remove the row
   PASS  sdc          23 of 23 items passed, 10217 s
   PASS  ir           2 of 2 items passed, 10772 s
   PASS  routing      6 of 6 items passed, 11770 s
           0 of 262818 signal nets open, 0 shorts, 0 violations
   PASS  goals        3 of 3 items passed, 0 s
   N/A   antenna, rebuilt, levels, faults, record (16 figures written to
         runs/signoff.csv)
   SIGNOFF FAIL ldpc_tile (not signed off): 28 passed; failed: clocks;
   not applicable: antenna, rebuilt, levels, faults, record

========================================  ===================  ===================
figure                                    sign-off 10          sign-off 11
========================================  ===================  ===================
port skew of clk, SS / TT / FF            31.2 / 33.88 /       29.7 / 30.4 /
                                          **34.6** ps          30.9 ps
worst port register at FF                 ``out_data[22]``     ``out_data[19]``
setup, func SS                            +1.3 ps              +3.9 ps
hold, func FF                             +10.2 ps             +10.2 ps
worst data slew, SS                       115 ps               115 ps
IR drop, VDD / VSS                        1.80% / 1.46%        1.80% / 1.46%
power, workload at TT                     379 mW               379 mW
router violations, opens, shorts          0, 0, 0              0, 0, 0
run time at ``-j 4``                      3 h 25 min           3 h 16 min
========================================  ===================  ===================

The port skew limit is 33.9 ps, 5% of the period. The three upsized leaves
took the output registers of ``clkbuf_leaf_74_clk`` below the rest; the
latest port register is now ``out_data[19]`` on the untouched leaf 85,
0.3509 ns against a mean of 0.3200 ns at FF, as the layout timer had put it
(30.5 ps). The setup margin at func SS grew from 1.3 to 3.9 ps; the worst
path is still the loader's ``write_word`` into the edge memory's write data
register (``macro_wdata_q[2777]``). The ring reset no longer has a recovery
check: ``ring_rst_n`` reaches only the D pin of the synchronizer's first
flop, timed by its ``set_max_delay``, and the crossings check takes it as a
synchronizer (the new ``[[crossing]]`` entry of the repaired tile).

Worst slack of each timing session, in ps:

=====  =========  ========  ========
mode   corner     setup     hold
=====  =========  ========  ========
func   SS         +3.9      +22.6
func   TT         +86.9     +15.8
func   FF         +113.9    +10.2
shift  SS         +6,405    +22.6
shift  TT         +6,755    +15.8
shift  FF         +6,949    +10.2
=====  =========  ========  ========

The largest memory use seen on the machine, sampled every 5 minutes, was
38 GB of 47 GB.

Own checks
----------

``make eco_bench`` before the run: the eight bench runs pass, the handshake
check reports "HANDSHAKE PASS: 600 clk resets, no copy within 677.9 ps of a
snapshot change, 3335 copies, longest gap 35.0 ns", and the ring reset
check "RING RESET RACE PASS: 401 points, ring_rst_n falling -200 to 200 ps
from the last-bit edge, packet left at 401, no input change of out_shift
within 60 ps before an edge, CONTROL read 1 after every reset". ``make
eco_checks``, run by the clean clone below on the same layout: the scan
shift through all 16 chains passes on the ECO netlist (3,127 cycles,
2,953,344 checks, 0 errors), SLVT holds 19.1% of 255,053 cells (limit
25%), and hold buffers take 3.84% of the cell area (limit under 7%).
``make eco_equivalence`` was not run; it stays open.

Clean clone
-----------

A clean clone of commit ``78ed3a2`` ran ``.ci/run`` with an empty HOME and
an empty environment but PATH: "CI PASS" in 65 min. Its ECO DEF and netlist
match this run's byte for byte. Among its results: slack at SS and FF 28 of
28 (setup +3.9 ps, hold +10.2 ps), grid, macros and routing, frozen, the
constraints in early runs, the function of the frozen and of the repaired
RTL (design, bench, coverage, mutants, goals), and the A0 netlist's
equivalence with the frozen RTL ("Verdict: EQUIVALENT").
