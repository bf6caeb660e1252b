set platform_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $platform_rc

# The platform's resistances for Metal2 to Metal5 are up to five times the
# kit's sheet resistance at minimum width, so global-route estimates read long
# clock wires 0.45 ns slow at the fast corner, and hold repair then buffered
# paths that the extracted layout does not need. Resistance comes from the
# technology LEF instead, and the platform's capacitance is kept. The LEF is
# read as text, since set_layer_rc overwrites the database's own values.
set file [open $platform_rc]
set platform_text [read $file]
close $file
set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set lef_text [read $file]
close $file
foreach name {Metal2 Metal3 Metal4 Metal5} {
  if {![regexp "set_layer_rc -layer $name -resistance \\S+ -capacitance (\\S+)" $platform_text -> capacitance]} {
    error "no capacitance for $name in $platform_rc"
  }
  if {![regexp "\nLAYER $name\n(.*?)\nEND $name" $lef_text -> body]
      || ![regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width]
      || ![regexp {RESISTANCE\s+RPERSQ\s+([0-9.]+)\s*;} $body -> sheet]} {
    error "no width or sheet resistance for $name in the technology LEF"
  }
  set resistance [expr {$sheet / $width / 1000.0}]
  set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
  puts [format "layer_rc: %s %.4e kohm/um %.4e pF/um" $name $resistance $capacitance]
}
