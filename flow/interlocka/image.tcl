# picture without the TopMetal1 and TopMetal2 straps, and without signal wires unless TOP_IMAGE_WIRES is 1.
# the options go through save_image because this runs without a display
read_db $::env(TOP_IMAGE_DB)
set wires [expr {[info exists ::env(TOP_IMAGE_WIRES)] && $::env(TOP_IMAGE_WIRES)}]
save_image -width 900 \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $::env(TOP_IMAGE)
