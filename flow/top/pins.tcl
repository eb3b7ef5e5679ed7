set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($units)}]
set die_right [expr {[$die xMax] / double($units)}]
set placed [dict create]

proc place_port {name layer x y} {
  global placed
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  dict set placed $name 1
}

proc partition_pin_x {inst pin} {
  global units
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
}

# converter ports straight below the partition pins that they feed
foreach name $partitions {
  set inst [$block findInst $name]
  regexp {(\d+)$} $name -> stream
  foreach port [get_ports "adc${stream}_* adc_clk$stream adc_rst${stream}_n"] {
    set port_name [get_name $port]
    regsub "^adc${stream}_" $port_name adc_ pin
    regsub "^adc_clk$stream\$" $pin adc_clk pin
    regsub "^adc_rst${stream}_n\$" $pin adc_rst_n pin
    place_port $port_name $pin_layer_north_south [partition_pin_x $inst $pin] 0
  }
}

# equalizer words and partition chains straight above the partition pins that feed them
foreach name $partitions {
  set inst [$block findInst $name]
  regexp {(\d+)$} $name -> stream
  for {set bit 0} {$bit < 12} {incr bit} {
    set i_bit [expr {$bit + 12}]
    place_port "eq_data$stream\[$i_bit\]" $pin_layer_north_south [partition_pin_x $inst "out_i\[$bit\]"] $die_top
    place_port "eq_data$stream\[$bit\]" $pin_layer_north_south [partition_pin_x $inst "out_q\[$bit\]"] $die_top
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction chain]} {
      set top_chain [expr {8 * $stream + $chain}]
      place_port "scan_$direction\[$top_chain\]" $pin_layer_north_south [partition_pin_x $inst $pin] $die_top
    }
  }
}

# shared controls and the top's own chains about core_clk at the centre of the north edge
set west {}
set east {}
lassign $top_chains first_chain last_chain
for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
  lappend west "scan_in\[$chain\]"
  lappend east "scan_out\[$chain\]"
}
set others [lsearch -all -inline -not -exact $centre_ports $centre_port]
set half [expr {[llength $others] / 2}]
set west [concat $west [lrange $others 0 [expr {$half - 1}]]]
set east [concat [lrange $others $half end] $east]
set centre [expr {$die_right / 2}]
place_port $centre_port $pin_layer_north_south $centre $die_top
set offset 0
foreach port [lreverse $west] {
  incr offset
  place_port $port $pin_layer_north_south [expr {$centre - $offset * $pin_pitch}] $die_top
}
set offset 0
foreach port $east {
  incr offset
  place_port $port $pin_layer_north_south [expr {$centre + $offset * $pin_pitch}] $die_top
}

# register port on the east edge beside the strip, cfg_clk in its middle
set register_ports {}
foreach pattern {reg_req reg_write reg_addr* reg_wdata* cfg_clk cfg_rst_n reg_ack reg_rdata*} {
  foreach port [get_ports $pattern] {
    lappend register_ports [get_name $port]
  }
}
lassign $strip_area strip_left strip_bottom strip_right strip_top
set span [expr {$strip_top - $strip_bottom}]
set pitch [expr {floor($span / [llength $register_ports] / $track_pitch_y) * $track_pitch_y}]
set pitch [expr {min($pitch, $pin_pitch)}]
if {$pitch < $east_pin_pitch_least} {
  error "[llength $register_ports] register ports do not fit beside a strip of $span um"
}
set y [expr {($strip_bottom + $strip_top) / 2 + ([llength $register_ports] - 1) / 2.0 * $pitch}]
foreach port $register_ports {
  place_port $port $pin_layer_east_west $die_right $y
  set y [expr {$y - $pitch}]
}

set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "ports without a place: $loose"
}
puts "pins: [dict size $placed] ports placed"
