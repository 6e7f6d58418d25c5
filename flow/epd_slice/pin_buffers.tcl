# Bank pin buffers

# Drive every far bank input from a buffer beside its pin. The banks block
# Metal1 to Metal4, so a net from another channel reaches the pin over a bank
# or through the east column, and the repair cannot put a repeater over a
# bank. In run r10 such nets left u_state2 A_REN and A_WEN at 0.98 ns of slew
# against 0.595 ns, driven from the middle channel 700 um away. A buffer at the
# pin takes the long wire's slew on a standard-cell input, whose limit is
# 2.5 ns. They are not dont_touch, because the repair must still buffer their
# inputs, and the setup repair's buffer removal reaches only critical paths.
set far_um 250.0
set offset_um 4.0
set buffer_cell sg13g2_buf_4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} continue
  set box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match *A_CLK [[$iterm getMTerm] getName]]} continue

    # Find the driver, and skip tie cells and ports
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue

    # Measure from the driver to the pin
    lassign [$iterm getAvgXY] found px py
    lassign [$driver getAvgXY] found dx dy
    if {(abs($px - $dx) + abs($py - $dy)) / double($dbu) < $far_um} continue

    # Place the buffer just outside the bank edge nearest the pin
    set edges [list \
      [expr {$py - [$box yMin]}] [list $px [expr {[$box yMin] - $offset_um * $dbu}]] \
      [expr {[$box yMax] - $py}] [list $px [expr {[$box yMax] + $offset_um * $dbu}]] \
      [expr {$px - [$box xMin]}] [list [expr {[$box xMin] - $offset_um * $dbu}] $py] \
      [expr {[$box xMax] - $px}] [list [expr {[$box xMax] + $offset_um * $dbu}] $py]]
    set best 1e18
    foreach {distance location} $edges {
      if {$distance < $best} {
        set best $distance
        lassign $location bx by
      }
    }
    set pin [get_pins [$bank getName]/[[$iterm getMTerm] getName]]
    set location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name bank_pin_buffer -net_name bank_pin_net]
    incr buffers
  }
}
puts "pin_buffers: $buffers bank inputs more than $far_um um from their drivers get a buffer beside the pin"
