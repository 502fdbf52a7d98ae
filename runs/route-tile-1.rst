route-tile-1: the tile from placement to GDS, and its first sign-off run
========================================================================

The tile of commit ddec832 was taken through the clock tree, routing on M1
to M6, fill, GDS and its LEF and Liberty views, then through a whole
sign-off run.

==============  ==========  =====  ==========  ==========  ====================
stage           WNS (SS)    TNS    hold (FF)   area um2    insertion / skew SS
==============  ==========  =====  ==========  ==========  ====================
detail place    +72.2 ps    0      -8.5 ps     3,179       no tree
clock tree      +58.2 ps    0      +10.0 ps    3,257       181 / 6.7 ps
global route    +50.4 ps    0      +10.7 ps    3,275
routed, final   +64.5 ps    0      +10.2 ps    3,275       178 / 7.5 ps
sign-off        +73.5 ps    0      +9.6 ps     3,249       176 mean
==============  ==========  =====  ==========  ==========  ====================

The first sign-off run failed electrical on 32 ports that met logic without
a buffer; every input is now buffered before the tree (263 buffers). The
second failed on three items:

- gatesim, 0 of 22: from a random start and from all ones, the design's
  assertions fired at the first edge, before the reset had arrived
  ("cmd_done from a tile without a pass", and the register-file model's
  read and write of one address). The assertions now start once their
  reset has been seen (commit 36d8938).
- structure: bits 31 and 63 of both register files' read data are unread,
  because bit 31 of every entry is zero by the entry format. They are now
  listed under [[allow]] with that reason.
- record: runs/signoff.csv had no row for the tile yet.

Every layout check passed: routing with 0 violations, DRC with only the
kit's stock markers, LVS, IR drop of 0.26% on VDD and 0.25% on VSS (limit
1.0%, fed over the tile's own M6 pins), 0.4% SLVT. Global routing left 50
to 60 gcell edges one track over the 25% reserve, all with free tracks;
detailed routing went ahead on that basis. The tile's tree is about 180 ps
at SS, shorter than the 310 to 350 ps the plan allowed for.
