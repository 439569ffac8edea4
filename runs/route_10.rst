Route 10: port buffers, constraints read on wires, clock gate and slew rounds in the ECO
=========================================================================================

Run: ``make gds THREADS=8`` on commit ``3396557`` (RTL frozen at
``0dcd585``), from the scan stitching stage on (synthesis, floorplan and
placement are those of route 09), then ``make final_checks THREADS=2``.
This is the layout of the whole sign-off run in ``signoff_04.rst``.

Cause
-----

Sign-off 03 found three things on the layout of route 09 that the layout
flow had left:

* ``in_valid`` and ``scan_in[0]`` missed setup at SS by 10.6 and 8.2 ps
  through up to ten hold buffers, while the layout timer passed both paths.
  The port budgets count from the register nearest the mean clock arrival,
  which the SDC picks from the timer when it is read. The routing and ECO
  stages read the SDC on the bare database, before any wire was estimated
  or extracted, so they picked that register from a tree without wires.
  Sign-off reads the SDC after the SPEF. Both stages now read the SDC again
  once the wires are estimated (global routes) or extracted (ECO).
* Six ``in_data`` ports drove an AND2 of the input packer with no buffer
  between. The scan stitching stage now runs ``buffer_ports -inputs`` after
  the chains have taken the scan inputs: 78 input buffers.
* Two clock pins reached 91.2 and 91.1 ps at SS against 90 ps. The ECO now
  gives a clock gate whose routed clock net passes 85 ps at SS the next
  drive strength (the trial of route 09).

The first ECO of this run routed 12,361 nets again and left one pin over its
limit, ``u_edge_mem._066342_/A2`` at 134.0 ps against 120 ps at SS, on a net
that the router made longer than the global route that the repair had seen.
The ECO now extracts the routed wires again and, if any pin is over its slew
or load limit, repairs those nets and routes them again. Its first version
stopped on a wrong call (``with_output_to_variable`` takes a variable and a
script) before writing anything; the second ran through.

Figures
-------

================================  ===========  ===========  ===========
figure                            route 09     route 10     note
================================  ===========  ===========  ===========
setup WNS placed (SS)             -8.5         -8.5         placement unchanged
setup WNS after the tree (SS)     +1.2         -0.5         TNS -0.5 ps; hold +6.2
setup WNS on global routes (SS)   -41.4        -35.4        TNS -5.18 ns; hold +8.5
setup WNS routed, before the ECO  -37.8        -18.2        TNS -0.40 ns
hold WNS routed, before the ECO   -3.6         -5.0         TNS -23.0 ps
setup WNS after the ECO (SS)      -3.5         -3.5         TNS -0.044 ns (was -0.057)
hold WNS after the ECO (FF)       +6.9         +10.2
clock gates upsized in the ECO    n/a          1            87.7 ps on its net
pins over the slew limit (SS)     0            0            one before the
                                                            second round
clock pins over 90 ps (SS)        2            not counted  sign-off judges them
router violations                 0            0
gcell edges over adjusted cap.    143, 116     108, 102     all with free tracks
                                                            (first and repaired
                                                            global route)
design area (um2)                 87,208       86,908       71% of the core
================================  ===========  ===========  ===========

Own checks on the final layout: the scan shift passes through all 16 chains
(3,127 cycles, 2,953,344 checks, 0 errors), SLVT is 19.1% of 255,620 cells
(limit 25%), and hold buffers take 3.99% of the cell area, 1,547.3 of
38,779.2 um2 (limit under 7%).

Worst setup paths
-----------------

The ten worst paths after the ECO miss by 3.5 to 1.5 ps, all into the edge
memory's input stage (``u_edge_mem.macro_wdata_q``), from the loader's
``write_word[0]``, pipeline A's ``step[3]`` and pipeline B's lanes'
``write_pointer``. No port path is among them.

Run times at 8 threads: scan stitching 18 s, clock trees 274 s, routing
399 s, ECO 148 s.
