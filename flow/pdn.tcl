# rxe power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -spacing $pdn(m8_spacing) -pitch $pdn(m8_pitch) -offset $pdn(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -spacing $pdn(m9_spacing) -pitch $pdn(m9_pitch) -offset $pdn(m9_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 carries signals only, so M8 reaches down to the M5 straps by via stacks. Each M8 strap lies between
# two pairs of M6 straps, which keeps the stacks clear of the other supply. The cut pitches widen the
# default via arrays, whose V6 and V8 cuts stand closer than the design rules allow. The row limit keeps
# the stacks' M6 patches under the 0.64 um M6 width limit and gives the V6 and V7 arrays equal rows, so
# that M7 encloses every V7.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $pdn(via_stack_cut_pitch) \
  -max_rows $pdn(via_stack_max_rows)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m8_m9_cut_pitch)

# Macro grid
# M5 straps cross the macros' M4 supply stripes and meet the M8 mesh above them.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo [list $floorplan(halo) 0 $floorplan(halo) 0]
add_pdn_stripe -grid macros -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
  -pitch $pdn(macro_m5_pitch) -offset $pdn(macro_m5_offset)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $pdn(via_stack_cut_pitch) \
  -max_rows $pdn(via_stack_max_rows)

pdngen
