Outline at RTL freeze: two attempts to size it from the routed area
===================================================================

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

The outline stays as derived from the first placement (die 182.7 um by 176.6 um, 32,268 um2 of
bounding box, core 28,946 um2 by the sign-off), which routes with no overflow. Utilization on
the routed block stays at 47.6%, listed as open.
