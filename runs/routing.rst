Clock tree, routing and ECO runs of the base netlist
====================================================

All runs start from the clock-gated netlist with ``GRAD_TERMS`` = 10 (``build/synth_g10/rmsc.v``,
35,246 cells) and the floorplan of run pnr_g10. The scan chains are stitched at placement (16
chains), so every run below times the real QN-to-SI links. Each run goes from the floorplan to the
GDS in about two minutes on four threads, with a peak of 1.2 GB in detailed routing. Slack is the
flow's own figure on extracted parasitics, read once for each corner. The SRAMs have a typical
view only, so every slack on an SRAM path is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 30 9 9 9 10 10 9

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
     - SRAM advance FF (ps)
     - clk skew SS / FF (ps)
     - Placed cells
   * - pnr_be1
     - first tree: skew bound 30 ps, SRAM advance goal 30 ps
     - +52.6
     - +8.8
     - 5,143
     - 19 to 36
     - 27.1 / 22.1
     - 44,267
   * - pnr_be2
     - skew bound 20 ps, advance goal 45 ps, output port buffers
     - +54.2
     - -0.2
     - 4,696
     - 31 to 45
     - 20.3 / 20.1
     - 43,861
   * - pnr_be2 + ECO
     - ECO round on the routed block
     - +54.2
     - +9.1
     - 4,733
     - 31 to 45
     - 20.3 / 20.1
     - 43,898
   * - pnr_be3, pnr
     - skew bound 30 ps again, eight nets tried per SRAM
     - +54.8
     - +6.5
     - 4,248
     - 19 to 55
     - 30.8 / 25.6
     - 43,377

In every run global routing ended without overflow except pnr_be1 (see below), the router left no
marker, signals use M2 to M7 only (no wire on M1, M8 or M9 by the sign-off's count), every row is
filled with the taps kept, and the SLVT share is 7.2 to 7.4%. The clock-pin slew is at most 33.0
ps at SS and 21.2 ps at TT by the sign-off (run pnr_be1). Insertion delay of clk is 231 to 262 ps
at SS (mean 241 ps) and 137 to 162 ps at FF in run pnr, that of pclk 142 to 149 ps at SS with 6.5 ps
of skew. The registers at the ports stay within 10 ps of the mean arrival.

pnr_be1: first routed block
---------------------------

The sign-off's electrical check failed on three ports::

   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[11], scan_out[12], scan_out[13]

The chains are stitched after the flow puts buffers on the ports, and only the scan outputs whose
wire was long got one from repair. The step ahead of the clock tree now puts a buffer (dont_touch)
on every output port that logic drives (three in every later run).

1,680 of the 5,143 hold buffers stood in front of SRAM inputs. The macro's hold time is 50 ps, and
with the 8 ps hold uncertainty and the 10 ps repair margin an input needs about 37 ps of clock
advance at FF, where the register and its inverter give about 41 ps. The specification's 30 ps
leaves about 12 ps per input to hold buffers. The advance goal went to 45 ps. Setup into the SRAM
inputs had 628 ps to spare at SS and the read path 661 ps, so a larger advance costs nothing there.

2,943 hold buffers stood on QN-to-SI links. In the tree of pnr_be2 before repair, 4,589 of the
10,877 links join two registers on the same clock net, and none of those missed the margin. All
2,007 links under 10 ps join registers on different nets (1,308 of them between 5 and 10 ps). The
chain order, more than the tree, sets this count.

Global routing left two gcell edges on M6 over the adjusted capacity, at (82.7, 0.0) to (83.8,
0.6) um, which detailed routing cleared. The global-route stage now stops on any such edge.

pnr_be2: tighter skew, larger advance
-------------------------------------

The 20 ps bound gave 20.3 ps of skew at SS, against 27.1, but a tree one level deeper (mean latency
256.6 against 239.5 ps at SS), and the QN-to-SI links kept 2,987 buffers, so the bound went back to
30 ps. The 45 ps goal brought the SRAM inputs down to 1,073 hold buffers. One port path missed hold::

   s_axis_tdata[5] -> u_axis_in.port_pair[5]$_DFF_P_/D   -0.2 ps (fast)

The ECO round on this block first repaired with the flow's 10 ps margin and added 2,052 buffers for
this one miss, because the repair pads every endpoint that meets its margin narrowly. The round now
has margins of its own (0 ps setup, 2 ps hold) and mended the miss with 37 hold buffers and 29
resized cells, routed clean in about 10 s. Hold at FF then read +9.1 ps.

pnr_be3 and pnr: eight nets tried per SRAM
------------------------------------------

With four candidate nets an SRAM often found none early enough near by. Eight nets gave 765 hold
buffers at the SRAM inputs. The two SRAMs at the top of the first pin channel (banks 1 and 3) still
reach only 19 to 21 ps at FF, because no earlier net of their registers' tree lies near them. Taps
on level-1 and level-2 nets raise the clk skew by about 6 to 9 ps (tree 19.2 ps, 28.0 ps after the
SRAM buffers and repair, 30.8 ps routed). Run pnr has the settings of pnr_be3 and the same results.
The ECO round on it found nothing to repair and left the files as they were.

Sign-off of run pnr
-------------------

``signoff run signoff/rmsc.toml --only slack,clocks,electrical,routing,placement,grid,antenna -j 4
--out build/signoff-be`` on the final DEF and GDS of run pnr passed every item of the seven checks.
Each check still failed on one item, the pending row that names it, which must now be removed::

   FAIL  slack        36 of 37 items passed, 280 s
           fail pending/*: nothing fails under the pending row rmsc:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 454 s
   FAIL  electrical   13 of 14 items passed, 279 s
   FAIL  routing      5 of 6 items passed, 254 s
   FAIL  grid         7 of 8 items passed, 154 s
   FAIL  placement    4 of 5 items passed, 20 s
   FAIL  antenna      0 of 1 items passed, 16 s
           note: the kit has no antenna rules
   figures: ... setup_slack_ns=0.060361 hold_slack_ns=0.00833

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (run pnr)
     - Flow
     - Sign-off
   * - setup slack, func, SS
     - +54.8 ps
     - +60.4 ps
   * - hold slack, func, FF / TT / SS
     - +6.5 / not run / +21.0 ps
     - +8.3 / +13.2 / +20.5 ps
   * - setup slack, shift, SS
     - not run
     - +6.87 ns
   * - clock skew / port registers from the mean
     - 30.8 / 9.7 ps
     - 32.3 / 10.3 ps
   * - clock-pin slew
     - 33.0 ps (SS)
     - 21.6 ps (TT)
   * - placed cells, cell area
     - 43,377, 7,549 um2
     - 43,377, 7,549 um2
   * - router markers, wire on M1, M8 and M9
     - 0
     - 0, 0 um

The same seven checks on run pnr_be1 failed only its three unbuffered scan outputs (besides the
pending rows). On run pnr_be2 after its ECO round they passed as on run pnr, with setup at +58.8 ps
and hold at +8.5 ps (FF), so the round's routing and fill are clean by the sign-off too. Neither run went through drc, lvs, ir, power or the function checks.

What is open
------------

- About 3,000 hold buffers on the scan links. Keeping the registers of one clock gate together
  in a chain should remove most of them, since no link within one clock net missed.
- SRAM advance per macro after routing, at FF and SS (run pnr): 39 and 92, 17 and 37, 44 and 96,
  21 and 41, 49 and 84, 37 and 74, 50 and 86, 36 and 72 ps for banks 0 to 7, and 25 and 57 ps for
  the direction SRAM. Banks 1 and 3 and the direction SRAM are under the goal.
- Hold at FF ends at +6.5 ps in run pnr from a 10 ps margin, so the margin is spent mostly between
  global routing and extraction. The sign-off read 0.5 ps less than the flow in run pnr_be1.
- The typical corner is not loaded in the flow; its clock slew was read from the sign-off only.
