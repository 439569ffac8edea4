Sign-off 02: the routed tile
============================

Runs: ``signoff run signoff/ldpc_tile.toml -j 3`` (the whole run) on the
layout of route 07 after the ECO with threshold swaps (the flow of commit
``6c72439``, RTL frozen at ``0dcd585``), and the landing check ``.ci/run`` from a
clean clone of commit ``b90a7d4``, whose sign-off of the routed tile runs
``--only macros,grid,routing,sdc,constrained,exceptions,slack``. Both ran
side by side on the same machine.

The whole run had been going for two and a half hours when this record was
written and had not ended; the checks below are those it had judged. The
pending list was changed during the run, so its verdict lines still ask for
rows to be removed that are gone now.

.. code-block:: text

   PASS  lock, size, design, bench, coverage, equiv, placement, mutants
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules)
   pass  structure    (the unused input bits 63:60 are now listed as allowed)
   pass  rtl, lvs, gatesim, grid, power, macros   (each asked for its stale row to go)
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.023295 ns, u_in_packer.u_loader.write_buffer
                to u_edge_mem.macro_wdata_q[2056]; 631 of 99686 endpoints miss, by 3.75 ns in all

Timing by mode and corner (sign-off extraction, ps):

=============  ===========  ===========
mode, corner   setup WNS    hold WNS
=============  ===========  ===========
func, SS       -23.3        +24.9
func, TT       +94.1        n/a
func, FF       +124.3       +9.6
shift, SS      +9,581       +24.9
=============  ===========  ===========

The setup miss at SS agrees with the layout timer after the ECO (-23.0 ps,
``route_07.rst``). Hold at FF is +9.6 ps against the 5 ps of revision A0.
The LVS check traced the GDS's metal and vias to the cells' pins, since the
kit has no LVS deck, and did not look inside the memories. Power and IR drop
are estimates, because the memories' power is only the 1.8 mW each that the
specification states.

Not judged when this record was written: ir, drc, routing, crossings, the
timing checks other than the CI run's slack (clocks, electrical, corners,
parasitics) and goals. Their rows stay in ``signoff/pending`` with that
reason.

Mutant survivors
----------------

The mutants check passes its bars. Of the five survivors of sign-off 01, the
overflow write-data bit of pipeline B's lane 9 is now killed: the ``sets``
run sent converge frame 0 six times through a frame-list bug in the
testbench, and once it decodes its six library frames the disturbed posterior
saturates saturate frame 2 and ``SATURATION_COUNT`` reads 6 for 5. The four
that survive cannot be told apart from the design at any port, register or
memory:

* ``ldpc_lane.v``, ``plan_tag`` bit 1 set in reset: ``plan_tag`` is read only
  when ``tag_slot`` captures it at a lane read, which needs ``read_armed``;
  that is set only from ``plan_read``, which is set only by the same advance
  that writes ``plan_tag``, and reset clears both. Sign-off also marked it
  equivalent.
* ``ldpc_loader.v``, reset constant of ``stream_kind`` 3 for 2: every reader
  treats 3 as 2 (``kind_macros`` and the capture case take the default arm),
  and the kind after either is 0, since 3 + 1 wraps in two bits, so the kind
  sequence after reset is the same.
* ``ldpc_loader.v``, the increment of ``frame_timer``: it drives only the
  loader's deadline check, and with inputs that keep the frame rules no
  deadline comes within 700 cycles of being missed.
* ``ldpc_meet_arb.v``, bit 1 of ``~pos_loaded_newest`` stuck at 0 in
  ``pos_owned``: it frees position 1 early after an abort, but after an abort
  the loader waits for the next accepted frame, at least 15,360 cycles later,
  when the earlier frame's unpacking has ended.

The last two were reachable only through a loader fault that the search for
a test found: a frame aborted in the cycle in which the loader wrote the
last word of a position left that position owned, and the next frame decoded
stale posteriors. The fix is in commit ``0dcd585`` and the bench run
``abort_load`` covers it.

Four-state simulation
---------------------

``make bench4 BENCH_RUNS="reset_both workload" SEED=1`` ran the two runs in the
four-state simulator, and both passed. The testbench requires ``out_valid``,
``out_sof`` and ``out_status`` to be exactly 0 (``!==``) in reset and while
idle, and ``ring_out`` to be known while idle, so an unknown control output
after reset fails it.

Slew
----

The worst slew in the timing reports at SS is 107.0 ps, on the clock pin of
a lane clock gate (``u_pipe_b.g_lane[5].u_lane.g_register[1].g_group[5]``).
The timer holds that pin to the 120 ps data limit, not to the 90 ps that the
constraints set on clock paths, so the reports show it as met with 13 ps to
spare; against the specification's 90 ps for clock paths it is 17 ps over.
The tree was built to 75 ps at the register pins and reached 71.4 ps there
by its own estimate, before routing.
