# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Flops by name, then by height, so that the chains repeat from run to run
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] $x $y $inst]
  }
}
set flops [lsort -integer -index 2 [lsort -dictionary -index 0 $flops]]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops for $scan_chains chains"
}

# Each chain takes a band of equal count, from south to north. In the band
# it runs through the flops of one clock net (a clock gate's output, or the
# ungated clock) after another, each from west to east in columns, up and
# down in turn. A hop between two clock nets crosses two branches of the
# tree, up to 50 ps apart at FF, and needed several hold buffers, where a
# hop within one net's cluster needs none. Stitched by location alone, the
# two-lane tile had a hold buffer on nearly every hop (R15: 5,059 of 8,054
# hold buffers).
set column_width [expr {4 * $units}]
set scan_report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $flop_count / $scan_chains}] \
    [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
  set keyed {}
  foreach flop $band {
    lassign $flop name x y inst
    set column [expr {$x / $column_width}]
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    lappend keyed [list $inst $clock_net $column [expr {$column % 2 ? -$y : $y}]]
  }
  set order [lmap flop [lsort -dictionary -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] \
    {lindex $flop 0}]
  if {[llength $order] > $scan_chain_limit} {
    error "scan chain $chain has [llength $order] flops, over $scan_chain_limit"
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low through a port buffer. That buffer now takes the
  # last flop, and the tie cell goes once it drives nothing.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer [$driver getInst]
  set tie_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $scan_report [format "chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $scan_report
