# Layout picture

source [file join [file dirname [info script]] kit_views.tcl]
read_def $::env(DEF_FILE)
save_image -width 1600 $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
