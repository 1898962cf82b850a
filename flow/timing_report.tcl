# SLOW CORNER TIMING
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts "Setup at the slow corner, with OCV derates and uncertainty"
puts "slow setup WNS [sta::format_time [sta::worst_slack_scene $slow max] 1] ps"
puts "slow setup TNS [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1] ps"
puts "slow hold WNS [sta::format_time [sta::worst_slack_scene $slow min] 1] ps"
puts "fast hold WNS [sta::format_time [sta::worst_slack_scene $fast min] 1] ps"

report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout}
