=========================================================================
021: spares, control trees and scan order at placement; two stopped runs
=========================================================================

Release 1.1's layouts carry no spare cells, leave the resets and scan
enables to the resizer, and spend 1,079 delay cells on hold. This record
covers the experiments behind the flow changes of release 1.2, and two
``make signoff`` runs that stopped early on tool errors that the changes
brought. Run 022 is the clean run that followed.

Delay cells of release 1.1, by cause
====================================

``scripts/delay_cells.tcl`` on release 1.1's final partition (run 020's
build), with sign-off's extraction, both modes and both corners. Each cell
is counted once, under the worst hold check through it, with the stage that
added it:

==============  ============  =====  =====  ================  =====================
end             start         mode   cells  median slack, ns  median slack without
==============  ============  =====  =====  ================  =====================
scan data SCD   register      func   584    0.324             0.069
SRAM input      register      func   249    0.260             -0.027
data D          register      func   125    0.386             0.056
output port     register      func   48     0.238             -0.039
scan data SCD   register      shift  33     0.338             0.071
data D          input port    func   23     0.167             -0.086
scan data SCD   input port    func   10     0.300             -0.108
others                               7
==============  ============  =====  =====  ================  =====================

Every cell's worst check is at the fast corner. The clock stage added 237
(168 of them at SRAM inputs), the ECO's first round 702 (547 at scan inputs)
and its second 140. Of the 617 cells between two registers on a scan path,
413 join flops whose clock paths part at the root of the tree, and only 3
join flops on one leaf net. Of the 1,023 register paths that the cells sit
on, 645 have the capture clock more than 100 ps after the launch clock
(median 116 ps, largest 457 ps). Two causes follow. The chains were
stitched by location before the tree existed, so a shift between neighbours
crosses the tree's skew. And the ECO repaired hold to 0.1 ns: of the 925
endpoints that its first round repaired, on sign-off's extraction of the
base layout and then of the rerouted one, 18 came back under 0.08 ns, 10
under 0.05 ns and 3 under 0 (those 3 sat behind the same round's clock
edits). The margin therefore holds 0.05 ns (the release aim) plus 0.02 ns
for rerouting, and the few that lose more go to the next round.

Placement experiment
====================

In a clone of 9549911 with the new floorplan and placement hooks, built
from synthesis to placement and then through the clock stage with 8
threads:

- ``flow/lib/spares.tcl`` placed 53 partition groups on the 230 um grid (13
  columns of 221.7 um and 6 lines of 212 um, none needed for reach),
  14,136 um2, and 11 strip groups at 270 um, 1,078 um2. On the placed
  partition the spare check (``make spares-bad`` on it) passed every item of
  the untouched database, with the farthest cell 136.7 um from a group, and
  caught all seven planted cases. Its first run failed the supply item,
  because cells added after the last global connection have no supply pins
  connected yet, and the reference now counts connected cells only
  (e148be5).
- ``flow/lib/control_trees.tcl`` found three control nets: the reset
  (1,785 loads, 3 levels), ``scan_en`` (8,438 loads, 4 levels) and
  ``test_mode`` (101 loads, 3 levels). With the port's input buffer that is
  4, 5 and 4 buffers in series, against 13, 13 and 7 in release 1.1, and no
  delay cell.
- CI's floorplan check then failed "scan enable on every scan flop" and
  "every scan flop on a chain" on the 106 spare flops, which stay out of the
  chains; the check now leaves them out (585f956).
- Regrouping the chains by leaf net once the tree is built: with the
  leaves in the order the chain first reached them, the SCD endpoints under
  0.05 ns of fast-corner hold (placement estimate, on the clock stage's
  database) fell from 396 to 112; with the leaves in the tree's own order
  within each grandparent net, to 15, for 398 mm of scan wire against
  213 mm (3.35 m of routing in all in release 1.1). Grouping by parent net
  gave 32 and 380 mm, the full tree order 5 and 432 mm.

Two stopped runs
================

``make signoff`` in a clone of 2c41c57 stopped in the clock stage::

    scan chains by leaf: 6486 shifts between leaf nets before, 2067 after; 212717 um from flop to flop before, 398094 after
    [ERROR EST-0104] inconsistent parasitics state

The regrouping rewires scan inputs after the placement estimate, and
``repair_timing`` refused the stale parasitics. The stage now estimates
again after the regrouping (2f3f4ac). A clone of 585f956 started beside it
was stopped, since it held the same stage.

``make signoff`` in a clone of 2f3f4ac passed the clock stage (504 hold
endpoints, 226 delay cells, worst hold +0.04 ns on the estimate; removal at
the fast corner +0.834 ns) and stopped in global routing::

    [INFO GRT-0012] Found 40 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net control_net_119

The antenna repair puts diodes on nets, and odb refuses a connection to a
dont_touch net. The control trees' nets are now dont_touch only while the
resizer repairs (placement, clock stage and the ECO's repairs) and are
released before global routing and before the ECO's diodes; their buffers
stay dont_touch (c08bb55). Global routing of the same clock-stage database
then passed: 100 antenna violations, 77 jumpers and 48 diodes, none left.
