# Broken hand-off views

lassign $argv good bad

proc rewrite {path text} {
  # Drop the link to the good view before writing, so that the good view stays as it is
  file delete $path
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  puts "handoff_bad: wrote $path"
}

proc content {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Fast model copied from the slow one, as a session with several corners loaded writes it
rewrite $bad/lisboa_acq_FF.lib [string map {"library (lisboa_acq_SS)" "library (lisboa_acq_FF)"} \
  [content $good/lisboa_acq_SS.lib]]

# Abstract without its VSS pins, and with clk moved to M4
set lef [content $good/lisboa_acq.lef]
if {[regsub {(PIN clk\n(?:[^\n]*\n){3}\s*LAYER )M5} $lef {\1M4} lef] != 1} {
  error "handoff_bad: no clk pin on M5 in $good/lisboa_acq.lef"
}
set start [string first "  PIN VSS\n" $lef]
set end [string first "  END VSS\n" $lef]
if {$start < 0 || $end < 0} {
  error "handoff_bad: no VSS pin in $good/lisboa_acq.lef"
}
rewrite $bad/lisboa_acq.lef [string replace $lef $start [expr {$end + [string length "  END VSS\n"] - 1}]]

# Netlist with supply ports whose module lost VSS
set supply [content $good/lisboa_acq_supply.v]
set header_end [string first ";" $supply]
set header [string range $supply 0 $header_end]
if {[regsub {,\s*VSS\s*([,)])} $header {\1} header] != 1} {
  error "handoff_bad: no VSS port in $good/lisboa_acq_supply.v"
}
rewrite $bad/lisboa_acq_supply.v [string cat $header [string range $supply [expr {$header_end + 1}] end]]

# Typical SPEF of another design
rewrite $bad/lisboa_acq_TT.spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"other_block\"\n"

# Chain 7 described one flop short
set scan [content $good/lisboa_acq.scan]
if {![regexp -line {^chain  7 \S+\s+\S+\s+(\d+) } $scan -> length]} {
  error "handoff_bad: no chain 7 in $good/lisboa_acq.scan"
}
regsub -line {^(chain  7 \S+\s+\S+\s+)\d+ } $scan "\\1[expr {$length - 1}] " scan
rewrite $bad/lisboa_acq.scan $scan

# Channelizer input budget changed from 400 to 300 ps
set sdc [content $good/lisboa_acq_func.sdc]
if {[regsub -- {-max 400 } $sdc {-max 300 } sdc] != 1} {
  error "handoff_bad: no input budget of 400 ps in $good/lisboa_acq_func.sdc"
}
rewrite $bad/lisboa_acq_func.sdc $sdc
