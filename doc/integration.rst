Integration notes
=================

The chip places 112 tiles behind one frame distributor and in front of one
collector, with every tile's ring node on one daisy chain. This note gives
what chip integration needs beyond the port list in ``doc/interface.rst``.

Placement and pins
------------------

The tile's outline is its die, 432.0 by 289.44 um, fixed at RTL freeze. The
core inside it is 427.68 by 285.12 um (1.5 : 1), with 2.16 um on every side.
The input stream pins are at mid-height on the west edge on M4, so the
distributor abuts from the west. The output stream leaves on the east edge.
``clk`` is at the centre of the north edge, with ``rst_n``, the ring, scan
and test pins beside it; ``scan_in[k]`` and ``scan_out[k]`` sit side by side
above chain k's slice of the tile. Signals use M1 to M7 inside the tile; M8
and M9 carry only the power straps, and the tile's supply pins are its M9
straps.

Timing budgets
--------------

The port budgets count from the mean clock arrival at the tile's registers:
the distributor may use up to 270 ps of the 677.9 ps period before the tile's
input registers, and the collector gets the output 305 ps before its
capturing edge. In the delivered layout the port registers of ``clk``
are clocked at most 30.9 ps after that mean at FF, within the 5% of the
period (33.9 ps) that the port skew limit allows (``runs/signoff_12.rst``).
The ring pins have 2.5 ns of the 5 ns ring period on each side. Scan ports
take the budgets of the functional ports of their chain's clock. All ports are specified driven by ``BUFx2_ASAP7_75t_R`` and loaded
with 4 fF.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous. The tile synchronizes both resets
itself. ``rst_n`` must be held low for at least four cycles of ``clk`` and
``ring_rst_n`` for at least 60 cycles of ``ring_clk``, each with its clock
running. A clk reset takes effect at the first edge of ``clk`` after
``rst_n`` falls, a ring reset at the third edge of ``ring_clk`` that samples
``ring_rst_n`` low (``doc/interface.rst``, Register ring). In scan shift both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` high; chain 15 shifts on ``ring_clk`` and chains 0 to 14 on
``clk``. The scan outputs are inverted copies of some chain positions
(the scan flop has only an inverting output); ``build/layout/scan_chains.txt``
gives each flop's place and polarity for pattern generation.

Ring chain
----------

A packet's ``hops`` field counts the tiles to pass before the target, so the
first tile after the chain's master is hop 0. Each tile delays the chain by
exactly 30 ring cycles, so a packet returns to the master after
30 x (number of tiles) cycles, 3,360 for 112 tiles.

Power
-----

The tile draws its power through M9 from a regular bump array at 43.2 um per
rail, VDD and VSS staggered (``scripts/bump_sources.py`` gives the points).
Each SRAM macro is taken as 1.8 mW for IR analysis. The requirements allow 3%
of static drop per rail in all, shared between the chip and the tile. On
the repaired tile the sign-off reads 1.80% on VDD and 1.46% on VSS for the
tile alone, at 379 mW on the workload (``runs/signoff_09.rst``), which leaves
the chip 1.2 points of each rail.

Views
-----

The tile is delivered with the A0 repairs. ``make eco_layout`` builds it
under ``build/eco/a0_repairs/layout/``: the GDS (``ldpc_tile_eco.gds``), the
final netlist (``ldpc_tile_eco.v``) and its extracted parasitics
(``ldpc_tile_eco.spef``). ``make views`` then writes the abstract LEF
(``views/ldpc_tile.lef``) and one Liberty timing model for each corner
(``views/ldpc_tile_slow.lib``, ``_typical.lib`` and ``_fast.lib``) from that
database. The LEF blocks every layer that the tile uses over its whole area
and keeps the pins and the M9 supply straps. Each model is written in a
session with its corner alone, from the functional constraints without the
inputs' driving cell, so the chip adds its own drivers once. A model's area
is the sum of the tile's cell areas, not its outline. The tile's
constraints are ``flow/constraints/ldpc_tile_func.sdc`` and
``ldpc_tile_shift.sdc``.
