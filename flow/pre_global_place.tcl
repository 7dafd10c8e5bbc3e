source [file join [file dirname [info script]] geometry.tcl]

# the macro wires turn north at the channel mouths, so the placer keeps them sparse there.
# the limits hold for global placement only and are dropped after it, because the legalizer
# refuses the taps that stand under them.
set mouth_depth 10.0
foreach channel $channels {
    lassign $channel left right
    set blockage [odb::dbBlockage_create $block [expr {round(($left - $mouth_depth) * $dbu)}] \
        [expr {round($belt_top * $dbu)}] [expr {round(($right + $mouth_depth) * $dbu)}] \
        [expr {round(($belt_top + $mouth_depth) * $dbu)}]]
    $blockage setMaxDensity $::env(CHANNEL_MOUTH_DENSITY)
}
