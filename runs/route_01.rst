Route 01: global route overflows
================================

Run: ``make route`` on clock tree 01's database, 4 threads.

The route stage stops, as written, when global routing overflows:
43% of the die is over what detailed routing can fill and 2,418 gcell edges
are short, worst near (313, 169) um, which is the lane column of columns 8
to 15. Placed utilisation is 70% (60% at the start, then scan, repair
buffers, the clock tree and taps). The layer reserves (M2 0.3, M3 to M5 and
M7 0.1, M6 0.05) came from a zero-reserve global route, where M4 and M6
overflowed first.

A trial on a private copy of the floorplan at 45% utilisation, not the
tile's floorplan, checked the rest of the script: global route overflow 210,
detailed route in 30 minutes at 6.6 GB with 269 violations left, fill, the
final DEF and netlist, a GDS merge in 55 s, and a passing scan shift check on
the final netlist. Its timing is not meaningful and is not recorded.

Diagnosis: each lane column carries the 256-bit read and write buses of
eight column macros for both pipelines, the feed and return groups to the
middle CNU column, and the overflow macro's buses, in a column about 59 um
wide. The demand is in the lane columns and the bands around the posterior
stacks, not spread over the die.

Next: widen the lane columns within the fixed die by moving the check-state
macros out of the middle column, spread each half's lanes over both sides
of its stacks, and cut the bus count per column with the macro-side input
registers. The tile stays open in routing until this is done.
