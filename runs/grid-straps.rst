Grid straps on M8
=================

The first power grid had M1 and M2 rails, M8 straps 1.6 um wide every 10.8 um and M9 straps
crossing them, with the rails joined to M9 by via stacks. It was tried on a throw-away stub of the
block (the top's ports, the ten macros and some 1,500 flops) before the RTL existed. The grid
generator stopped at the floorplan:

::

    [WARNING PDN-0178] Remaining channel (1.0800, 29.6910) - (151.0920, 31.3290) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Each reported channel lay under an M8 strap. M8 runs parallel to the rails, so a strap covers
whole rails, and the stack from a rail to M9 cannot pass through a strap of the other net. The
rails under every strap were left with no connection at all. With any M8 strap in the same grid
as the rail stacks the generator gave up on every rail, also with narrow straps placed between
the rails.

Two changes fixed it. The M8 straps are now 0.36 um wide and each is centred on a rail of its own
net, clear of the other net's rails by 0.063 um, so a stack only ever passes through M8 of its own
net. And the M8 straps form a grid of their own, joined to the M9 straps of the rail grid. A
second problem showed at the same time: with M9 at a 10.8 um pitch, a 8.36 um macro was crossed
by one M9 strap only, so one supply of two covariance banks had no path (PSM-0069). With M8 straps
every 1.62 um over the whole core, every macro's M5 straps now reach both nets on M8.

=================================== ============== ==========================
Grid                                pdngen         check_power_grid
=================================== ============== ==========================
M8 1.6 um every 10.8 um, one grid   PDN-0179       not reached
M9 only, M8 on the macros           passes         VDD of two banks cut off
M8 0.36 um on own rails, own grid   passes         both nets connected
=================================== ============== ==========================

Not checked yet: the via spacing rules of the stacks, which only the DRC deck after routing sees,
and the static IR drop.
