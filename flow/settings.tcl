# Flow settings by stage

foreach stage {platform floorplan pdn place} {
  source flow/settings/$stage.tcl
}
