# Routed lane picture

set platform $::env(FLOW_HOME)/platforms/asap7
set folder $::env(BUILD)/bacq_lane
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $folder/final.def

# Draw the signal wiring without fill and supplies
save_image -width 700 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  runs/bacq_lane_layout.png
puts "flow: drew $folder/final.def to runs/bacq_lane_layout.png"
