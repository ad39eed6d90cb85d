Shift constraints with every register clocked, 5277b05
======================================================

Up to 741fb33 both levels' shift constraints set case analysis 1 on the
``scan_en`` port. The constant reaches the SE pin of every clock gate, and
with SE held at 1 OpenSTA disables the ICGx1 cell's CLK to GCLK arc, so a
register behind a gate has no clock in ``shift`` and none of its checks is
made. From 5277b05 the constant is set on the SE pins of the edge-triggered
registers (``all_registers -edge_triggered``, pins with the library name
SE), and ``scan_en``'s paths into the gates' test enables are timed at the
10 ns shift clock. The flow constraints' comments now say that ``scan_en``
to the flops is timed in no mode.

Scan inputs with a timed path, counted on the placed databases of this
session's builds (tile ``3_3_place_gp.odb`` of the 741fb33 flow, top
``3_3_place_gp.odb`` of 254a3a1), with a short script that sources each
mode's constraints and asks the timer for a path to every register's SI
pin::

   shift: 4046 registers, SI timed on 105, untimed on 3941       (tile, constraints of 741fb33)
   shift: 4046 registers, SI timed on 4046, untimed on 0         (tile, 5277b05)
   top shift: 3982 registers, SI timed on 224, untimed on 3741   (top, constraints of 741fb33)
   top shift: 3982 registers, SI timed on 3965, untimed on 0     (top, 5277b05; 17 registers have no SI)

The placed tile's constraint check in CI (``scripts/ci_tile_place.sh``,
``flow/common/check_constraints.tcl``) now holds ``shift`` to full endpoint
coverage, as it holds ``func``. On the old constraints it fails::

   check_constraints: FAIL  timing setup (Warning: There are 4864 unconstrained endpoints.)

and on the new ones it passes::

   check_constraints: pass  timing setup (no unconstrained endpoint, unclocked register or loop)

The tile views carry no check at their ``scan_en`` pin, so at the top the
path from the port to the tiles' ``scan_en`` is not held to the tile's own
budget for it (``constraints/icx_shift.sdc``).
