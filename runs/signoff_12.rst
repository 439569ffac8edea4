Sign-off 12: the repaired tile signed off
=========================================

Layout: ECO 02 (``runs/eco_02.rst``), unchanged since sign-off 11. Design:
the repaired RTL and bench of ``eco/a0_repairs``; configuration
``signoff/ldpc_tile_a0_repairs.toml``. The run is one ``signoff run
signoff/ldpc_tile_a0_repairs.toml -j 4 --record``, started from commit
``b7065fa`` with no ``signoff/pending``, on the build folder of sign-off
11's machine, brought up to date by ``make eco_layout THREADS=8`` (which
only merged the GDS again). Nothing else heavy ran beside it but the
function run below.

Result
------

Every check passes and the verdict is SIGNOFF PASS. Notes are shortened.

.. code-block:: text

   PASS  lock 2 of 2, size 2 of 2 (67 s), design 14 of 14 (136 s),
         bench 12 of 12 (148 s), structure 7 of 7 (162 s), placement
         4 of 4 (306 s), equiv 6 of 6 (752 s), coverage 3 of 3 (952 s)
   PASS  frozen       7 of 7 items passed, 988 s
           note: placement: frozen.except allows 47 changes
           note: clock_tree: frozen.except allows 37 changes
   PASS  rtl 6 of 6 (1818 s), grid 7 of 7 (3289 s), gatesim 16 of 16
         (3743 s), crossings 8 of 8 (4330 s)
   PASS  mutants      2 of 2 items passed, 4458 s
           note: survivors ldpc_meet_arb.v:311, ldpc_loader.v:109,
           ldpc_loader.v:417; 28 set aside by rule
   PASS  drc 3 of 3 (5989 s), power 4 of 4 (6106 s), lvs 7 of 7 (6236 s),
         electrical 13 of 13 (6878 s), parasitics 3 of 3 (6892 s), slack
         42 of 42 (6907 s), corners 11 of 11 (6910 s), ir 2 of 2 (8907 s),
         macros 11 of 11 (8974 s), exceptions 3 of 3 (10646 s)
   PASS  clocks       16 of 16 items passed, 10649 s
   PASS  constrained 19 of 19 (10649 s), sdc 23 of 23 (10649 s)
   PASS  routing      6 of 6 items passed, 11822 s
           0 of 262818 signal nets open, 0 shorts, 0 violations
   PASS  goals        3 of 3 items passed, 0 s
   N/A   antenna, rebuilt, levels, faults, record (16 figures written to
         runs/signoff.csv, equal to sign-off 11's)
   SIGNOFF PASS ldpc_tile: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

Every figure equals sign-off 11's, as the unchanged layout and RTL should
give:

========================================  ===================
figure                                    sign-off 12
========================================  ===================
setup, func SS                            +3.9 ps
hold, func FF                             +10.2 ps
port skew of clk, SS / TT / FF            29.7 / 30.4 / 30.9 ps (limit 33.9)
port skew of ring_clk, SS                 8.7 ps (limit 250)
clock slew, TT                            55.4 ps (limit 60)
worst data slew, SS                       115 ps (limit 120)
IR drop, VDD / VSS                        1.80% / 1.46% (limit 3%)
power, workload at TT                     379 mW
router violations, opens, shorts          0, 0, 0
mutants caught, all / control             28 of 30 / 19 of 20
run time at ``-j 4``                      3 h 17 min
========================================  ===================

The worst setup path is still the loader's ``write_word`` into the edge
memory's write data register (``macro_wdata_q[2777]``), and the latest
port register of ``clk`` at FF is ``out_data[19]`` on leaf 85. The largest
memory use seen on the machine, sampled every 2 minutes, was 40.9 GB of
47 GB while the function run below ran beside it (its first 44 minutes),
and 38.1 GB alone.

The bench with the ninth run
----------------------------

Commit ``eb1579d`` adds the run ``reset_both_io`` (both resets during a
frame's input and output) to the repaired bench and to its design file's
bench list, which changes the bench file that the sign-off reads. The
checks that read the bench ran again at that commit, in a work tree of
their own with copies of the same netlists and layout: ``signoff run
signoff/ldpc_tile_a0_repairs.toml --only design,bench,coverage,mutants,
gatesim,goals -j 4``. All six pass:

.. code-block:: text

   PASS  design       14 of 14 items passed, 62 s
   PASS  bench        13 of 13 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 228 s
           lines 99.6% (1212 of 1217), branches 99.4% (616 of 620)
   PASS  gatesim      18 of 18 items passed, 2622 s
   PASS  mutants      2 of 2 items passed, 2623 s
           note: survivors ldpc_meet_arb.v:311, ldpc_loader.v:109,
           ldpc_loader.v:417; 28 set aside by rule
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PARTIAL ldpc_tile (not signed off): 6 passed; not run: the rest

The nine runs took 21.1 s of simulation. The same three mutants survive.
The power check was not run again: its workload run printed the same
lines with both bench files, which shows the same frames and timing but is
not a new power figure. Nor was any check that reads no bench run again. So the
whole verdict stands for ``b7065fa``, and for ``eb1579d`` on the strength
of these six checks.

Own checks
----------

``make eco_bench`` at ``eb1579d``: the nine bench runs pass, and the
handshake and ring reset checks print the same PASS lines as in sign-off
11. ``make eco_checks`` ran in the clean clone below on the same ECO
netlist: the scan shift through all 16 chains passes (3,127 cycles,
2,953,344 checks, 0 errors), SLVT holds 19.1% of 255,053 cells (limit 25%)
and hold buffers take 3.84% of the cell area (limit under 7%). ``make
eco_equivalence`` was not run; it stays open.

Clean clone
-----------

A clean clone of commit ``eb1579d`` ran ``.ci/run`` with an empty HOME and
an empty environment but PATH: "CI PASS" in 65 min, with
``reset_both_io`` among the repaired bench's passing runs. Its ECO DEF and
synthesized netlist match this run's byte for byte. Later commits change
only the README, ``doc/`` and ``runs/``.
