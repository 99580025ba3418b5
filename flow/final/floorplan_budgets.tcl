# Floorplan budgets of the final revision, read over the base's parameters
# The outline and the regions are the base's. The final revision's added logic lands in the
# middle, so the middle's budget and its cap in global placement rise with it. Each bank now
# assembles its own write words, so those registers move from the middle into the channels, whose
# budget rises to 70%; their cap in global placement stays, since the banks' fences place them.

# Routed cell area at 48% of the L core less the macros (17,159 um2), and the growth from the
# placed to the routed block
set floorplan(utilization) 0.48
set floorplan(cell_area) 8236.3
set floorplan(routed_growth) 571.0

# Regions whose budget differs from the base's: name, density budget, cap in global placement
set floorplan(region_budgets) {{middle 0.59 0.54} {channels 0.70 0.5}}
