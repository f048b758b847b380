# ============================================================================
# repair_settings.tcl    Repair options of the top's clock tree stage
# ============================================================================

# Hold repair behind the tree pads only the ends that miss the hold margin.
# By default it also keeps slack in hand at ends that meet the margin
# narrowly, which took 9,207 cells for the top's tree (run R21) and 5,904
# with this option. Repair on the global routes keeps the default: with the
# option there too, 41 ends at FF missed hold by up to 1.6 ps once routed.
set hold_repair_options {-hold_missed_only}
