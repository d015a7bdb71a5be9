# Trunk of clk, built before the tree builder runs
#
# The clk pin sits on the south edge, about four fifths of the way east, and
# the registers fill the core below the macro row. A root buffer at the pin
# drives the trunk to a centre buffer at the centroid of the register clock
# pins, on M5 to M7 with double spacing. The tree builder builds the
# branches and leaf clusters below the centre, with its own double-spacing
# rule on every net above the leaves. The RAMs' clock gates are held back
# here and joined in cts.tcl, so that the RAMs come at their planned early
# offset.
#
# Every cell of the clock tree is SLVT: the root, the centre, the clock
# gates, the tree builder's buffers (its buffer list) and the RAM branch
# with the RAMs' gates.
# Cell delay is about 85% of the insertion delay, and an SLVT buffer is about
# 16% faster than its LVT twin at SS, so the registers arrive about 45 ps
# earlier than on an LVT tree (run 14). The ECO stage then delays early
# branches by swapping cells back to LVT (flow/clock_trim.tcl).

source [file join [file dirname [info script]] clock_groups.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# RAM clock gates off the clock net
set ::ram_gates [ram_gates]
set ram_gate_names {}
foreach entry $::ram_gates {
  set gate [$block findInst [lindex $entry 0]]
  [$gate findITerm CLK] disconnect
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  lappend ram_gate_names [$gate getName]
}

# Register clock gates at drive 4, SLVT
# With ICGx1 the tree builder hangs a buffer below each gate, so that the
# gated registers sit one stage deeper than the others. The RAM gates are
# sized with their branch in cts.tcl.
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]] && [$inst getName] ni $ram_gate_names} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  }
}

# Centre buffer at the centroid of the sinks, root buffer at the pin
set clk_net [[$block findBTerm clk] getNet]
set sum_x 0.0
set sum_y 0.0
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    lappend sinks $iterm
  }
}
set centre_net [odb::dbNet_create $block clock_centre_out]
$centre_net setSigType CLOCK
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $centre_net
}
set centre [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clock_centre]
$centre setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
$centre setPlacementStatus PLACED
[$centre findITerm Y] connect $centre_net

set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
set root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clock_root]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clk_net
[$root findITerm Y] connect $trunk_net
[$centre findITerm A] connect $trunk_net

# Wire rule and layers
# Double spacing at the default width: the router writes a wider wire on M5
# to M7 as a taper without the rule's spacing, since its cuts would have to
# be as wide as the metal, and so run 12's trunk, at double width, was
# routed as a taper with neither its width nor its spacing.
create_ndr -name clock_spacing -spacing {M5:M7 *2}
assign_ndr -ndr clock_spacing -net clock_trunk
set_routing_layers -clock M5-M7
set_dont_touch {clock_root clock_centre}
