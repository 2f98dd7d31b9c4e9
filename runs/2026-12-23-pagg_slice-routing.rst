.. ===========================================================================
.. 2026-12-23-pagg_slice-routing.rst : slice global and detailed routing
.. ===========================================================================

Slice global and detailed routing
=================================

Every wire to the eight way SRAMs has to cross the SRAM field, where M1 to
M4 are blocked: horizontally on M6 over the columns, or around them on M2 and
M4 through the strips of about 5 um above and below the stack. With the
platform's derating of 0.25 on every layer, global routing ended run s03
with 2,504 tracks over on 2,081 gcell edges, all but 423 of them on M6 over
the columns next to the logic::

    M6              148470         72750           49.00%      2 /  0 / 2081
    Total           920623        338728           36.79%      6 /  4 / 2504

The derating holds tracks in hand for pin access and detours near cells.
Over the field no cell needs any, so the derating now applies only over the
rows (0.25 on M2 to M5) and none elsewhere, M6 included. The last edges,
in the logic at the north-east corner of the field by the key SRAMs, went
once every port had a buffer (run s10): its first route left 14 edges over,
and the route after repair none.

The first detailed route (run s05) stopped at once with DRT-0073: 1,680 SRAM
pins lay on no M4 track. The floorplan placed the stack by rows of 0.27 um,
while the pins need the M4 pitch of 0.048 um. The stack now starts with its
pins on tracks and steps by whole pitches.

The next route (run s06) stalled between 1,364 and 1,604 markers after 16
passes, most of them M4 spacing at the SRAM pins, and was stopped. The
router reached each pin with a V4 via on the pin, whose M4 metal reaches
0.023 um to either side of the track. The pins are 0.024 um wide and sit
0.024 um from the SRAM's M4 supply bars and 0.076 um from its obstruction,
so that metal broke the end-of-line and wide-metal spacing::

    Metal Spacing net:_04925_ inst:u_pipe.g_way\[0\].u_ram.u_entry
      bbox = (8.8000, 5.7600) - (8.8690, 5.7840) on Layer M4

The floorplan now forbids V4 within 0.1 um of each SRAM's pin edge, so the
router enters each pin on M4 from the channel. It also moves each column
east until the vertical tracks cross its pins only in the half at the edge.
Three passes then left 46 markers against 4,752 (run s07), and the full
route ends with none.

Runs are named as in the run table, less its prefix ``route-``. The
following table gives the routing figures of the runs.

=======  ================================  ==========  ==================
Run      Setting                           Overflow    Router markers
=======  ================================  ==========  ==================
s03      0.25 on every layer               2,081       not routed
s04      0.2 on M2 to M5, none on M6       1           not routed
s05      as s04                            1           stop, DRT-0073
s06      SRAM pins on M4 tracks            3           1,364 (stopped)
s07      and no V4 at the pin edges        3           46 after 3 passes
s09      derating over the rows only       3           0
s10      and a buffer on every port        0           0
=======  ================================  ==========  ==================

Runs s05 to s07 routed a copy of the global route database outside the
flow. The DRC of the GDS and the router's checker in sign-off were not run
here: they belong to the whole sign-off.
