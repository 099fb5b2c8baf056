Power grid without an intermediate layer
========================================

The first grid followed the plan literally: rails on M1 and M2, straps of
1.6 um on M8 and M9 at a pitch of 10.8 um, and stacked vias from the M2 rails
straight up to the M9 straps. On the full-size floorplan the grid generator
stopped::

  [WARNING PDN-0178] Remaining channel (1.0800, 44.8110) - (204.3900, 49.1490) on M2 for nets: VDD, VSS
  [WARNING PDN-0178] Remaining channel (1.0800, 50.2110) - (204.3900, 54.5490) on M2 for nets: VDD, VSS
  ...
  [ERROR PDN-0179] Unable to repair all channels.

There were 89 such channels, one between each pair of neighbouring M8 straps
across the whole core. The generator pairs rails with the next strap layer
above them in the grid, which is M8. M8 runs parallel to the M2 rails, so it
crosses none of them, and every band of rails between two M8 straps counts as
unconnected even though the M9 vias exist in the definition.

Fix: thin vertical M5 straps (0.12 um, one pair every 5.4 um) now cross the
rails. The connections are M1 to M2, M2 to M5, M5 to M8 and M8 to M9, with
a cut pitch of 0.114 um on the two upper connections for the via spacing
rules. The SRAMs' M4 supply pins join the same M5 straps through a macro grid.
The grid then built with every shape of VDD and VSS connected, and the M5
straps take about 4% of the M5 tracks. The mesh still carries the lateral
current on M8 and M9 as the plan intends. The drop itself has not been
analysed yet.
