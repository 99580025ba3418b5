Floorplan and placement on a stand-in netlist
=============================================

No netlist of the RTL existed yet, so the flow was brought up on a stand-in: a netlist with the
block's ports, the nine SRAM wrappers and datapath logic of about the planned size, synthesized at
SS with LVT and SLVT (44,190 cells, 3,956 flops), with a stand-in SDC (the project's SDC was being
written). Figures from these runs describe the flow and the floorplan, not the design.

The first placements showed four faults, each fixed in the flow:

- Rails at the core's edge stood 9 to 23 nm outside the die when die and core were one polygon,
  and the grid drew no rail on the notch's lower edge (3 taps there unconnected, the supply check
  stopped the flow). The core now sits one row (0.27 um) inside the die.
- The legalizer refused taps under the region blockages. The blockages now live only during
  global placement.
- Routed once with the stock clock tree and routing steps (pnr_scratch3): 66 router markers, all
  on the 33 phase-detect pins, which touched the notch's edge (short and end-of-line spacing to the
  notch, which the router takes for an obstruction), and a warning for the two abutted middle
  columns. With the pins 0.1 um short of the edge and the middle columns 0.5 um apart,
  pnr_scratch4 routed with 0 violations.
- Capping only the middle filled the north strip to 75%. All regions are now capped.
- Timing repair swapped 17,000 to 19,000 cells to another Vt and took SLVT from 53% of the
  stand-in's cells to 65%, where the limit is 25%. Repair now keeps each cell's Vt
  (pnr_scratch7, final): SLVT 37% of the placed cells, as the stand-in's synthesis left it, and
  the worst register path went from +31 ps to +5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline from
     - Placed cells
     - Cell area (um2)
     - Utilization
     - Middle / channels / north
     - WNS reg-reg SS (ps)
     - GR overflow
   * - pnr_scratch2
     - 6,000 um2 (specification)
     - 47,559
     - 6,219
     - 45.6%
     - 59.1% / 21.4% / 26.4%
     - -51
     - 3
   * - pnr_scratch6
     - 6,219 um2 (pnr_scratch2)
     - 48,909
     - 6,267
     - 44.3%
     - 51.4% / 33.9% / 41.9%
     - -70
     - 3
   * - pnr_scratch7
     - 6,000 um2 (specification)
     - 49,887
     - 6,556
     - 48.1% (fails the band)
     - 55.3% (fails) / 37.6% / 47.9%
     - +5
     - 0

Every run also has a port-to-port path of the stand-in (m_axis_tready to s_axis_tready, about
-80 ps) that the real RTL, which registers every port, does not have. Slack is at placement with
ideal clocks. Scan chains were not stitched; the chain check was tried on a stand-in stitch only.
