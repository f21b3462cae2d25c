# Spare inverter of cluster 2 moved into the first macro halo

foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set spare [$block findInst spare_c002_inv_0]
    $spare setPlacementStatus PLACED
    $spare setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    break
}
