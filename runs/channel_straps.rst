=======================================
Top drop, slews and the layout hooks
=======================================

The top of commit 765ff95 failed sign-off on static drop (4.11% on VDD,
3.06% on VSS against 2.0%) and on two output-mouth slews (run record
``top_signoff``). This record covers the runs that closed both, on the
commits 604c8fd to 3727d19, and the rebuilt tile that came with the layout
hooks.

1 Static drop
=============

The drop of each cell in the sign-off report was binned on a 14 um grid.
The band and the side channels read 0.7% to 1.4%. Only the middle channel
between the tile columns read more, at the bottom of the output-mouth box
(y = 264 um) and at the top of the load-mouth box (y = 29 um). Along the
row at y = 264.33 um the drop fell from 28.7 mV at x = 134.5 um to 7.6 mV
at x = 143 um. The DEF showed why: the band's 10.8 um strap pitch left one
M5 pair in the 11.7 um channel, at x = 142.86 and 143.05 um, so the rails at
the west side were fed over 9 um of M2, where the clock leaf buffers and
the port buffers of the mouths sit.

A denser M5 and M6 grid over the whole die had overflowed global routing
(run record ``top_route``), so the power grid stage now finds the channels
between tile columns by query and adds one M5 pair at a quarter of each
channel that is wider than 6 um (x = 136.36 um). The extra pair takes
about 3% of the channel's M5 tracks. Global routing read the tightest area
at 134% before and after, at the north mouth.

2 Slews
=======

The two failing nets ran from their drivers at y = 252 um south to the
tile edge and back north on 95 um of M7, around the crowded north mouth:
38.7 fF and 3.2 kOhm in sign-off's extraction. The flow's own extraction
read them at 313 ps and 305 ps, under the 320 ps limit, and the routed
repair calls repair_design only where a limit is broken. The route stage now
sets a 272 ps limit for its repair, 15% under the libraries'.

The first rebuild with the new grid showed 26 enable pins over the limit
(worst 364.5 ps at a clock gate's SE pin), and the next one 39 (worst
325.3 ps). All lay on scan_en leaf nets, which the flow's timer gave no
slew at all: both modes hold scan_en by case analysis, while sign-off reads
the slews regardless. One leaf drove 38 enable pins from a BUFx2 (up to 52.9 fF in the flow's
extraction).
Global route and the routed repair now take scan_en free.

3 Layout hooks
==============

Commands and options of the layout tool's own moved into tools/hooks. On
the way it was found that the tool's extraction hands its result to the
timer only with ``-for_timing``, so the tile's timing views and the final
stage reports had been written on ideal wires. With the hook, the tile's
SS view gives a clock tree path of 114 to 175 ps, against 82 to 129 ps.
The tile rebuilt identically through global route. Its routed repair then
started from extracted timing and gave another final DEF, so the tile was
signed off again (record ``signoff_pass``).

4 Results
=========

The table below compares the top's figures from sign-off. "Trial" is the
first rebuild with the extra pair alone, "after" the layout of 3727d19.

.. list-table::
   :header-rows: 1

   * - Figure
     - 765ff95
     - Trial
     - After
   * - Static drop, VDD
     - 4.11%
     - 1.59%
     - 1.56%
   * - Static drop, VSS
     - 3.06%
     - 1.50%
     - 1.69%
   * - Pins over the slew limit at SS
     - 2 (348.7 ps)
     - 26 (364.5 ps)
     - 0
   * - Setup slack at SS
     - +103.8 ps
     - not run
     - +116.7 ps
   * - Hold slack at FF
     - +7.7 ps
     - not run
     - +6.1 ps
   * - Router violations
     - 0
     - 0
     - 0

The drop figures are estimates in the sense of the specification, since
the SRAM powers are the requirement's figures and not a model's. The trial
ran only the ir and electrical checks.
