# Register-file read ports as path groups

# R0 and R1 end at the lane operand registers, R2 to R4 at the angle unit's
# capture registers. Each port of each engine gets a group of its own.
# JADE_READ_PORTS may name other port and register pairs, so that the report
# can be tried on a design that lacks one.
if {[info exists ::env(JADE_READ_PORTS)]} {
  set read_ports $::env(JADE_READ_PORTS)
} else {
  set read_ports {R0 read_data0 R1 read_data1 R2 pp_data R3 qq_data R4 pq_data}
}
set read_port_errors 0
set read_port_groups {}
set engine 0
while {[llength [get_cells -quiet -regexp "engines\\\[$engine\\\]\\.u_engine\\.u_regfile\\..*"]]} {
  foreach {port register} $read_ports {
    set ends [get_cells -quiet -regexp "engines\\\[$engine\\\]\\.u_engine\\.u_regfile\\.${register}\\\[.*"]
    if {![llength $ends]} {
      puts "ERROR read port engine $engine $port: no registers named $register"
      incr read_port_errors
      continue
    }
    group_path -name "engine${engine}_$port" -to [get_pins -of_objects $ends -filter "lib_pin_name == D"]
    lappend read_port_groups "engine${engine}_$port"
  }
  incr engine
}
if {$engine == 0} {
  puts "ERROR read ports: no engine register file found"
  incr read_port_errors
}

for {set index 0} {$index < $engine} {incr index} {
  foreach {port register} $read_ports {
    if {"engine${index}_$port" ni $read_port_groups} continue
    set paths [find_timing_paths -path_group "engine${index}_$port" -path_delay max -scenes slow -group_path_count 1]
    if {![llength $paths]} {
      puts "ERROR read port engine $index $port: no timed path"
      incr read_port_errors
      continue
    }
    set path [lindex $paths 0]
    puts [format "read port engine %d %s: worst slack %.1f ps to %s" $index $port \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
if {$read_port_errors} {
  puts "READ PORTS FAIL ($read_port_errors)"
  exit 1
}
puts "read ports: [llength $read_port_groups] groups reported"
