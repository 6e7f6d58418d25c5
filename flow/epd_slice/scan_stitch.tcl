# Scan chain stitching

source $::env(EPD_COMMON_DIR)/serpentine.tcl

set block [ord::get_db_block]
set chains 2

# Stripes about two flop pitches tall keep each link short.
set stripe_um 30.0

# Find the clk port net and the gated nets of its clock gates
set clock_net [[$block findBTerm clk] getNet]
set clock_nets [list [$clock_net getName]]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Collect the scan flops of clk with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [$clock getName] ni $clock_nets} {
    error "scan_stitch: [$inst getName] is not clocked by clk"
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is already on a chain"
  }
  lappend flops [list $inst {*}[instance_centre $inst]]
}
if {[llength $flops] < $chains} {
  error "scan_stitch: found [llength $flops] scan flops"
}
puts "scan_stitch: [llength $flops] flops on [llength $clock_nets] clk nets"

set order [serpentine_order $flops $stripe_um]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# Scan chains of epd_slice, written by flow/epd_slice/scan_stitch.tcl"
puts $report "# chain position instance output x_um y_um (places at global placement)"

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $order] / $chains}]
  set last [expr {($chain + 1) * [llength $order] / $chains - 1}]
  set link [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # Link each flop to the one before, from a free output where there is one,
  # so that the chain adds no load to a functional net.
  set position 0
  foreach item [lrange $order $first $last] {
    lassign $item inst x y
    [$inst findITerm SCD] connect $link
    set output ""
    foreach pin {Q_N Q} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        set output $pin
        set link [odb::dbNet_create $block "scan_link${chain}_$position"]
        [$inst findITerm $pin] connect $link
        break
      }
    }
    if {$output eq ""} {
      set output Q
      set link [[$inst findITerm Q] getNet]
    }
    puts $report [format "%d %d %s %s %.2f %.2f" $chain $position [$inst getName] $output $x $y]
    incr position
  }

  # Remove the tie cell that held scan_out low
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }

  # Drive scan_out from the last flop, through a buffer if its output is shared
  if {[string match scan_link* [$link getName]]} {
    set iterm [lindex [$link getITerms] 0]
    $iterm disconnect
    odb::dbNet_destroy $link
    $iterm connect $port_net
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $link
    [$buffer findITerm X] connect $port_net
    $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $buffer setPlacementStatus PLACED
  }
  puts "scan_stitch: chain $chain has $position flops, scan_in\[$chain\] -> [[lindex $order $first 0] getName] ... [$inst getName] -> scan_out\[$chain\]"
}
close $report
