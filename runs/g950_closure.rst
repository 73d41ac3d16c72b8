=========================
950 MHz grade closure
=========================

The grade g950 implements the function of release 1.1 with core_clk at
1.050 ns in the released outlines (Specification, section 12). Both of its
levels were signed off at 1.050 ns in the working copy with ``--record``:
``attn_tile-g950`` at commit fa6350a (its layout unchanged since commit
1d9faf2, the record committed as 41224f2) and ``mushroom_attn-g950`` at
commit e779777 (its layout unchanged since commit da973ee, the record
committed as a318711). The checks after sign-off (``make g950-checks``)
ran at commit a3dcef2.

1 Shortfall of the released layouts
===================================

``make g950-shortfall`` timed the routed layouts of release 1.1 (tile and
ECO top, on sign-off's parasitics) flat at SS with the grade's constraints,
at commit 1d9faf2. Setup missed by 68.8 ps (TNS -132.3 ns), and hold held at
+20.6 ps. The failing endpoints by path class are listed in the following
table.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
   * - ``u_center.g_row[*].u_row``
     - ``u_center.g_row[*].u_row``
     - 117
     - -68.8
   * - ``u_norm.u_divide``
     - ``u_norm.u_divide``
     - 100
     - -68.1
   * - tile ``u_delay.g_stage[*]``
     - tile ``g_row[*].u_accum``
     - 2,656
     - -65.8
   * - tile ``g_row[*].u_score``
     - tile ``g_row[*].u_score``
     - 216
     - -65.1
   * - tile ``g_row[*].u_accum``
     - tile ``g_row[*].u_accum``
     - 432
     - -64.0
   * - port (``out_ready``)
     - ``u_out``
     - 6
     - -41.2
   * - tile pins
     - tile ``g_row[*].u_score``
     - 32
     - -22.7
   * - ``u_regs``
     - ``u_regs``
     - 3
     - -11.6

By round-trip stage, T1 (-22.7 ps), T3 (-65.1), T5 (-20.1), T6 (-66.6), T7
(-68.8), T8 (-4.9) and T9 (-38.2) missed, and T0, T2, T4, T10 and T11 met.
The misses lie in the tile's multiply-accumulate and score adders, in the
center's running maximum and exponent stages and in the divider, so they
are logic depth and not wire. Their longest hops carried 7.5 to 45.7 ps of
wire.

2 Tile
======

The tile was synthesized at the grade's period, with the same script and
options, and laid out by the unchanged flow in the released outline. It
closed at the first attempt. Synthesis gave 21,551 cells against the
product's 21,012, with faster adder and shifter structures, and the placed
tile holds 3,388.7 um2 (58.81%) against the product's 3,356.4 um2
(58.25%), inside the one point that the utilization check allows (G1). The
worst path still runs from ``term_shift`` to ``acc`` through the carry
chain, now with SLVT cells on its first half and an SLVT launch flop. The
figures of its sign-off are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Product (release 1.1)
     - g950
   * - Setup at SS, func
     - +60.3 ps at 1.176 ns
     - +53.1 ps at 1.050 ns
   * - Hold at FF, func and shift
     - +13.5 ps
     - +13.3 ps
   * - Static drop, VDD
     - 0.20%
     - 0.20%
   * - Clock latency, skew (sign-off)
     - 152.3 ps, 11.8 ps
     - 145.4 ps, 21.2 ps
   * - SLVT, placed and routed
     - 5.2%, 5.45%
     - 11.61%, 8.47%
   * - Power (bench workload)
     - 4.90 mW
     - 5.13 mW

3 Top
=====

The top was synthesized at the grade's period from the patched RTL of
release 1.1, with the grade tile as a black box, and laid out on the views
of the grade tile's sign-off parasitics. Three attempts were made, listed in
the following table.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Global route WNS
     - North mouth markers
     - Routed (flow)
     - Sign-off
   * - 1: product's flow at 1.050 ns
     - -22.1 ps
     - not read
     - +33.0 ps, hold +8.2
     - FAIL: 380 pins moved, 16 slews over 320 ps
   * - 2: wait flops held at their mouths
     - -16.9 ps
     - 321 (fullest edge 137.5%)
     - +44.3 ps, hold +8.1
     - not run
   * - 3: released pins, out_ready's gates held at the mouth
     - +36.4 ps
     - 0
     - +62.1 ps, hold +9.9
     - PASS: +75.3 ps, hold +10.2 ps

The readings after each attempt that the plan asks for are listed in the
following table. Attempt 2 was not signed off, so only the flow's own
figures stand for it. Insertion delay and skew of the flow are its latest
arrival and its spread over every register and tile clock pin at SS, and
those of sign-off count the top's own registers only.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hold at FF, func and shift
     - Static drop, VDD
     - Insertion delay, skew (flow)
     - Insertion delay, skew (sign-off)
   * - 1
     - +5.6 ps, +5.6 ps
     - 1.73%
     - 378.1 ps, 346.3 ps
     - 332.8 ps, 30.6 ps
   * - 2
     - +8.1 ps (flow, func)
     - not read
     - 387.8 ps, 357.2 ps
     - not run
   * - 3
     - +10.2 ps, +10.2 ps
     - 1.72%
     - 379.1 ps, 347.7 ps
     - 332.7 ps, 33.7 ps

The flow's spread includes the tile clock pins, which the tree clocks about
150 ps early on purpose for the tiles' own trees, so it is no skew figure.
Flat timing of attempt 3 measured insertion delay and skew over every sink
of both levels (section 4).

Attempt 1 missed at the out_ready port. Its worst path on the global route
ran from ``out_ready`` to ``u_out.skid_data[50]``, with an OAI22x1 driving
23 fF at 303 ps slew into the skid flop, because the register box of the
north mouth keeps every cell but its registers out, so the skid and output
multiplexers sat outside it. The repair on the routed database closed it,
but sign-off then found 16 pins over the 320 ps slew limit on the same
wires (skid flop outputs and multiplexer inputs, 575 ps at worst), and its
frozen check found 380 pins moved and 347 out of order, since the pin
placer's choice follows the netlist. Hold at FF was +5.6 ps in both modes,
the drop 1.73% and the setup slack +36.3 ps.

Attempt 2 added the new wait flops to the boxes of their mouths. The north
mouth still overflowed on the global route, as in the product (136.8% in the
ECO's congestion report), and out_ready still missed there.

Attempt 3 copies every signal pin of the released layout shape for shape,
and holds in the north mouth's box every gate of out_ready's fan-out whose
loads all lie on the box's registers (527 gates). The north mouth routed
globally without a congestion marker, the skid paths met with margin, and
the routed top gave SIGNOFF PASS. Its figures are listed in the following
table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Product ECO top (release 1.1)
     - g950
   * - Setup at SS, func
     - +57.3 ps at 1.176 ns
     - +75.3 ps at 1.050 ns
   * - Hold at FF, func and shift
     - +6.5 ps
     - +10.2 ps
   * - Static drop, VDD (limit 2.0%)
     - 1.55%
     - 1.72%
   * - Clock latency, skew (sign-off, own registers)
     - 343.1 ps, 29.5 ps
     - 332.7 ps, 33.7 ps
   * - SLVT, routed
     - 10.90%
     - 12.92%
   * - Power (bench workload, SRAM estimates)
     - 116.4 mW
     - 122.4 mW

4 Flat timing and round trip
============================

``make g950-checks`` timed the grade flat at SS and FF in both modes on
sign-off's parasitics. Setup held at +53.0 ps (SS, func) and hold at +9.1
ps (FF), insertion delay was 376.6 ps at SS (limit 595 ps) and skew 54.3 ps
over 38,219 sinks (limit 100 ps). Every round-trip stage met, with the
slacks listed in the following table (SS, func).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Longest hop
   * - T0
     - 474.6
     - 117.3
     - 42.4 ps, 193.1 um (top)
   * - T1
     - 92.2
     - 86.5
     - 12.8 ps (tile)
   * - T2
     - 570.4
     - 67.7
     - 6.7 ps (tile)
   * - T3
     - 70.0
     - 48.4
     - 1.0 ps (tile)
   * - T4
     - 511.2
     - 60.7
     - 44.7 ps, 150.9 um (top)
   * - T5
     - 91.4
     - 72.7
     - 15.9 ps (top)
   * - T6
     - 96.5
     - 42.6
     - 28.6 ps (top)
   * - T7
     - 77.3
     - 44.3
     - 56.3 ps, 211.6 um (top)
   * - T8
     - 111.7
     - 48.3
     - 8.2 ps (top)
   * - T9
     - 75.3
     - 46.0
     - 27.5 ps (top)
   * - T10
     - 342.6
     - 54.9
     - 36.9 ps (top)
   * - T11
     - 502.2
     - 112.8
     - 29.7 ps (top)

The first run of these checks, at commit a318711 with the same layouts,
failed twice. The path comparison took the tile's worst FF hold path from
sign-off, which starts at the port ``q_data[10]``, and found no such path
in the tile alone, because it launched it from a clock pin. Paths from or
to a tile port are now left out, since the flat design starts them at a
top register. The drop-in probe of a moved pin passed, because it edited
the first placement in the DEF, a cell's. It now moves the first pin.

The second run passed the path comparison (tile paths alone, flat and at
sign-off within 0.1 ps), the own checks (utilization 58.81% placed, SLVT
11.61% tile placed, 12.92% top and 9.18% in total, channel 11.718 um, aspect
1:1.054, scan shift through all 41 chains, reset check, clock gating, total
drop 1.92% on VDD), the hand-off read-back (828 arcs at SS and FF, every arc
within its 2 ps bar, slacks within 0.1 ps of sign-off), the drop-in
comparison with the released layouts (die, 22 macro places, 422 pins and
both supply nets equal) and the equivalence of both placed netlists with
the RTL. Every probe failed as it must.

5 Not done
==========

No useful skew was added (G2). The north mouth's registers are clocked
about 60 ps before the mean arrival from which the port budgets count, so
the out_ready paths pay that much. The grade's placed tile sits 0.19 point
under the utilization bar. The tile's worst hold path at FF starts at the
port ``q_data[10]``, which the path comparison leaves out, because the flat
design launches it from a top register.
