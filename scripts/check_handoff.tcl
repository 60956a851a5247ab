# Hand-off views check

source flow/config.tcl
set design lisboa_acq
set folder $::env(CHECK_HANDOFF)
set chains_file $::env(CHECK_CHAINS)
set bump_file $::env(CHECK_BUMPS)
set corners {SS TT FF}
set failures 0

proc fail {view text} {
  global failures
  puts "check handoff: $view FAIL, $text"
  incr failures
}

proc pass {view text} {
  puts "check handoff: $view PASS, $text"
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Check that every view is there
set views [list $design.gds $design.lef $design.v ${design}_supply.v $design.scan MANIFEST \
  ${design}_func.sdc ${design}_shift.sdc]
foreach corner $corners {
  lappend views ${design}_$corner.lib ${design}_$corner.spef
}
set missing {}
foreach view $views {
  if {![file exists $folder/$view] || [file size $folder/$view] == 0} {
    lappend missing $view
  }
}
if {[llength $missing]} {
  fail files "missing or empty: [join $missing {, }]"
  puts "check handoff: FAIL"
  exit 1
}
pass files "[llength $views] views present"

# Read the ports from the logic netlist's module header
set netlist [read_file $folder/$design.v]
set ports {}
foreach {match direction msb lsb names} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} $netlist] {
  foreach name [split [string map {, " "} $names]] {
    if {$name eq ""} continue
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
if {[dict size $ports] == 0} {
  fail netlist "no ports read from $design.v"
}

# Netlists: the logic netlist without supply ports, the other with them and every instance
set supply_netlist [read_file $folder/${design}_supply.v]
if {![regexp {module\s+lisboa_acq\s*\(([^;]*)\);} $supply_netlist -> supply_header]} {
  fail netlist "no module header in ${design}_supply.v"
  set supply_header ""
}
regexp {module\s+lisboa_acq\s*\(([^;]*)\);} $netlist -> logic_header
set supply_ports [lsearch -all -inline -regexp [split [string map {, " " \n " "} $supply_header]] {^(VDD|VSS)$}]
set logic_supply [lsearch -all -inline -regexp [split [string map {, " " \n " "} $logic_header]] {^(VDD|VSS)$}]
set logic_instances [regexp -all -inline -line {^\s*\w+_ASAP7_75t_\w+\s+(\S+)\s*\(} $netlist]
set supply_instances [regexp -all -line {^\s*\w+\s+\S+\s*\(} $supply_netlist]
if {[lsort $supply_ports] ne {VDD VSS}} {
  fail netlist "${design}_supply.v has supply ports '$supply_ports', not VDD and VSS"
} elseif {[llength $logic_supply]} {
  fail netlist "$design.v has supply ports: $logic_supply"
} elseif {[llength $logic_instances] / 2 < 1000 || $supply_instances < [llength $logic_instances] / 2} {
  fail netlist "[expr {[llength $logic_instances] / 2}] cells in $design.v and $supply_instances in ${design}_supply.v"
} else {
  pass netlist "[dict size $ports] ports, [expr {[llength $logic_instances] / 2}] cells without supply ports, $supply_instances instances with VDD and VSS"
}

# LEF: the outline, every port on its edge and layer, and a supply pin under every bump
set lef [read_file $folder/$design.lef]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> width height]} {
  fail lef "no SIZE"
  set width 0
  set height 0
}
set pins {}
set pin ""
foreach line [split $lef "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set pins $pin [list "" {}]
    set layer ""
  } elseif {$pin eq ""} {
    continue
  } elseif {[string trim $line] eq "END $pin"} {
    set pin ""
  } elseif {[regexp {^\s*USE\s+(\w+)} $line -> use]} {
    dict set pins $pin [list $use [lindex [dict get $pins $pin] 1]]
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> found_layer]} {
    set layer $found_layer
  } elseif {[regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
    dict set pins $pin [list [lindex [dict get $pins $pin] 0] [concat [lindex [dict get $pins $pin] 1] [list [list $layer $x0 $y0 $x1 $y1]]]]
  }
}
set misplaced {}
set placed {}
foreach {edge layer patterns} $pin_groups {
  foreach port [dict keys $ports] {
    set group 0
    foreach pattern $patterns {
      if {$port eq $pattern || [string match $pattern $port]} {
        set group 1
      }
    }
    if {!$group} continue
    dict set placed $port 1
    if {![dict exists $pins $port]} {
      lappend misplaced "$port missing"
      continue
    }
    lassign [lindex [dict get $pins $port] 1 0] pin_layer x0 y0 x1 y1
    set on_edge [dict get [dict create west [expr {$x0 == 0}] east [expr {abs($x1 - $width) < 0.001}] \
      south [expr {$y0 == 0}] north [expr {abs($y1 - $height) < 0.001}]] $edge]
    if {$pin_layer ne $layer || !$on_edge} {
      lappend misplaced "$port on $pin_layer at ($x0, $y0), not on $layer at the $edge edge"
    }
  }
}
foreach port [dict keys $ports] {
  if {![dict exists $placed $port]} {
    lappend misplaced "$port in no pin group"
  }
}
if {[llength $misplaced]} {
  fail lef "[llength $misplaced] signal pins misplaced, e.g. [lindex $misplaced 0]"
} else {
  pass lef "$width x $height um, [dict size $ports] signal pins on their edges and layers"
}
set bumps [read_file $bump_file]
set uncovered {}
set fed 0
foreach net {VDD VSS} use {POWER GROUND} {
  if {![dict exists $pins $net] || [lindex [dict get $pins $net] 0] ne $use} {
    lappend uncovered "no $net pin with USE $use"
    continue
  }
  set shapes [lindex [dict get $pins $net] 1]
  if {![regexp "sources\\.$net = (\\\[\\\[.*?\\\]\\\])\\s*\n" $bumps -> points]} {
    lappend uncovered "no $net feed points in $bump_file"
    continue
  }
  foreach {match layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $points] {
    set covered 0
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set covered 1
      }
    }
    incr fed
    if {!$covered} {
      lappend uncovered "$net feed point ($x, $y) on $layer under no $net pin"
    }
  }
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  puts "check handoff: lef $net: [llength $shapes] pin shapes on [join $layers {, }]"
}
if {[llength $uncovered] || $fed == 0} {
  fail lef "supply: [llength $uncovered] faults, e.g. [lindex $uncovered 0]"
} else {
  pass lef "all $fed bump feed points of $bump_file lie on a VDD or VSS pin of their net"
}

# Liberty: one model a corner, each with its own clock-to-output and every port
set slowest {}
foreach corner $corners {
  set liberty [read_file $folder/${design}_$corner.lib]
  if {![regexp "library \\(${design}_$corner\\)" $liberty]} {
    fail liberty "${design}_$corner.lib does not hold library ${design}_$corner"
  }
  set delays {}
  set lib_pins {}
  set starts [regexp -all -inline -indices {pin\("[^"]+"\)} $liberty]
  lappend starts [list [string length $liberty] 0]
  foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    set chunk [string range $liberty [lindex $start 0] [expr {[lindex $end 0] - 1}]]
    regexp {pin\("([^"]+)"\)} $chunk -> name
    lappend lib_pins $name
    if {![regexp {direction : output;} $chunk]} continue
    set arc [string first "timing_type : rising_edge;" $chunk]
    if {$arc >= 0 && [regexp -start $arc {cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\("([^",]+)} $chunk -> delay]} {
      lappend delays $delay
    }
  }
  set absent {}
  foreach port [dict keys $ports] {
    if {$port ni $lib_pins} {
      lappend absent $port
    }
  }
  if {[llength $absent]} {
    fail liberty "${design}_$corner.lib lacks [llength $absent] ports, e.g. [lindex $absent 0]"
  }
  set outputs [llength [lsearch -all [dict values $ports] output]]
  if {[llength $delays] != $outputs} {
    fail liberty "${design}_$corner.lib has clock-to-output arcs on [llength $delays] of $outputs outputs"
    continue
  }
  dict set slowest $corner [tcl::mathfunc::max {*}$delays]
  puts [format "check handoff: liberty %s clock to output up to %.1f ps at the smallest load" $corner [dict get $slowest $corner]]
}
if {[dict size $slowest] == 3} {
  lassign [lmap corner $corners {dict get $slowest $corner}] ss tt ff
  # Require a tenth between neighbouring corners: a view written with another corner loaded
  # repeats that corner's delays
  if {$tt > 0.9 * $ss || $ff > 0.9 * $tt} {
    fail liberty [format "clock to output %.1f, %.1f and %.1f ps at SS, TT and FF are not apart" $ss $tt $ff]
  } else {
    pass liberty [format "clock to output %.1f > %.1f > %.1f ps at SS, TT and FF" $ss $tt $ff]
  }
}

# SPEF: one file a corner, each of this design
set foreign {}
foreach corner $corners {
  set handle [open $folder/${design}_$corner.spef]
  set header [read $handle 2000]
  close $handle
  if {![regexp {\*DESIGN\s+"lisboa_acq"} $header]} {
    lappend foreign ${design}_$corner.spef
  }
}
if {[llength $foreign]} {
  fail spef "[join $foreign {, }] is not a SPEF of $design"
} else {
  pass spef "[llength $corners] corners"
}

# Scan description against the stitch report of global placement
set description [read_file $folder/$design.scan]
set described {}
foreach {match chain in_port out_port length first last} [regexp -all -inline -line \
    {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+\d+\s+\w+\s+\w+\s+(\S+)\s+(\S+)$} $description] {
  dict set described $chain [list $in_port $out_port $length $first $last]
}
set stitched {}
set chain ""
foreach line [split [read_file $chains_file] "\n"] {
  if {[regexp {^chain (\d+) (\S+)$} $line -> chain in_port]} {
    dict set stitched $chain [list $in_port {}]
  } elseif {[regexp {^scan_out} $line]} {
    dict set stitched $chain [list [lindex [dict get $stitched $chain] 0] $line [lindex [dict get $stitched $chain] 1]]
  } elseif {$chain ne "" && [regexp {^\S+$} $line]} {
    set entry [dict get $stitched $chain]
    dict set stitched $chain [list [lindex $entry 0] [concat [lindex $entry 1] [list [string map {\\ ""} $line]]]]
  }
}
set differ {}
foreach shift_pin {"shift_pin scan_en 1" "shift_pin test_mode 1"} {
  if {[string first $shift_pin $description] < 0} {
    lappend differ "no '$shift_pin'"
  }
}
if {[dict size $described] != $scan_chains || [dict size $stitched] != $scan_chains} {
  lappend differ "[dict size $described] chains described and [dict size $stitched] stitched, $scan_chains expected"
}
set total 0
dict for {chain entry} $stitched {
  lassign $entry in_port out_port flops
  if {![dict exists $described $chain]} continue
  lassign [dict get $described $chain] scan_in scan_out length first last
  incr total $length
  set expected [list $in_port $out_port [llength $flops] [lindex $flops 0] [lindex $flops end]]
  if {[list $scan_in $scan_out $length $first $last] ne $expected} {
    lappend differ "chain $chain described as '$scan_in $scan_out $length $first $last', stitched as '[join $expected]'"
  }
}
if {![regexp -line {^scan_flops (\d+)$} $description -> scan_flops] || $scan_flops != $total} {
  lappend differ "the chains hold $total flops, not the scan_flops line's"
}
if {[llength $differ]} {
  fail scan "[llength $differ] faults, e.g. [lindex $differ 0]"
} else {
  pass scan "$scan_chains chains, $total flops, as stitched"
}

# Manifest: every file listed once, with its size and checksum
set listed {}
foreach line [split [read_file $folder/MANIFEST] "\n"] {
  if {[regexp {^(\S+) (\d+) ([0-9a-f]{64})$} $line -> file bytes sum]} {
    dict set listed $file [list $bytes $sum]
  }
}
set present [lsort [lmap path [split [exec find $folder -type f ! -name MANIFEST] "\n"] {
  string range $path [expr {[string length $folder] + 1}] end
}]]
set wrong {}
foreach file $present {
  if {![dict exists $listed $file]} {
    lappend wrong "$file is not listed"
    continue
  }
  lassign [dict get $listed $file] bytes sum
  if {[file size $folder/$file] != $bytes || [lindex [exec sha256sum $folder/$file] 0] ne $sum} {
    lappend wrong "$file differs from its entry"
  }
}
foreach file [dict keys $listed] {
  if {$file ni $present} {
    lappend wrong "$file is listed but absent"
  }
}
if {![regexp -line {^run \S+} [read_file $folder/MANIFEST]] || ![regexp -line {^commit [0-9a-f]+} [read_file $folder/MANIFEST]]} {
  lappend wrong "no run or commit line"
}
if {[llength $wrong]} {
  fail manifest "[llength $wrong] faults, e.g. [lindex $wrong 0]"
} else {
  pass manifest "[llength $present] files listed with size and sha256"
}

if {$failures} {
  puts "check handoff: FAIL"
  exit 1
}
puts "check handoff: PASS"
