Outline at RTL freeze: sizing it from the routed area
====================================================

The outline in use was derived from the first placement's cell area (6,978 um2, run
``pnr_g10b``): 44.0% at placement, as the plan's review fixed the measure (finding B1). The
routed block (run ``pnr``, commit ``3a75e46``) holds 7,549 um2 of cells, because the clock tree,
hold repair (4,248 buffers) and port buffers add 571 um2, so it reads 47.6% on the same core,
over the floorplan check's band of 44 +/- 3%, and the north strip reads 51.2% of a 50% budget.

``pnr_freeze``: outline derived from 7,549 um2 (die 191.3 um by 176.6 um, notch 63.6 um by
70.5 um, 44.0% expected after routing). Global routing stopped the flow on one M6 track over
capacity at two gcell edges::

    FLOW CHECK FAILED: 2 gcell edges over capacity after global routing
    bbox = (66.6900, 7.9800) - (67.2600, 8.5500), capacity:6 usage:7
    srcs: net:_11330_ ... ( g_bank[6].u_bank.u_sram.u_macro rd_out[24] ) ( g_bank[6].u_bank.capture[24] D )

The nets are read wires of bank 6, whose capture registers the placer had pulled out of the pin
channel towards the middle, so the wires cross the neighbouring macro column on M6.

``pnr_freeze2``: the same outline with each bank's cells fenced into the half of its pin channel
beside its macro. Global routing failed by far (total overflow 98,004, 25% of the die over
capacity)::

    [WARNING GRT-1285] 2260 nets must cross the edge of the area from (0.0, 0.0) to (25.1, 176.6)
    um, but at these settings the router counts 1852 tracks across it

The line controller sends each finished write word as one 120-bit bus to all eight banks, and
with the staging registers fenced into the channels that bus and its controls must cross the
wall to every bank. Without the fences the placer keeps the staging near the middle, and the read
wires cross instead, which fits. The plan's structure (only eight 20-bit streams crossing, write
words assembled beside each macro) would remove this, but it is an RTL change to the line
controller and the banks and was not made in this session.

``pnr_freeze3``: the outline of ``pnr_freeze`` without fences, with M6 holding back a fifth of
its tracks in global routing instead of the platform's quarter (``flow/fastroute.tcl``). The
overflow was one track on M6 alone, with every other layer under 65% of its capacity, and in
``pnr_be1`` the detailed router had cleared the same kind of overflow on M6. The run routed with
no overflow, no router violation and no antenna violation. It left one hold miss at FF, which the
scripted ECO stage mended::

    eco: fast hold worst slack -3.5 ps, 1 endpoints failing
    [INFO RSZ-0032] Inserted 44 hold buffers.
    eco: 115 cells new, resized or moved
    (after the round) slow setup +52.1 ps, slow hold +23.3 ps, fast hold +9.3 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Outline from
     - Overflow
     - Utilization routed
     - North strip
     - Setup SS / hold FF (ps)
   * - ``pnr``
     - 6,978 um2 (first placement)
     - 0
     - 47.6% (fails 44 +/- 3)
     - 51.2% (fails 50)
     - +54.8 / +6.5
   * - ``pnr_freeze``
     - 7,549 um2 (routed)
     - 2 edges on M6
     - 
     - 
     - 
   * - ``pnr_freeze2``
     - 7,549 um2, banks fenced
     - 98,004
     - 
     - 
     - 
   * - ``pnr_freeze3``
     - 7,549 um2, M6 at a fifth
     - 0
     - 43.9%
     - 47.0%
     - +52.1 / +9.3 after the ECO round

The outline of ``pnr_freeze3`` is the one frozen: die 191.268 um by 176.58 um (33,774 um2 of
bounding box), notch 63.558 um by 70.47 um.
