# Layout settings of rxe by stage

# Platform
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tech_lef asap7_tech_1x_201209.lef
set cell_lefs {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef}
set macro_masters {fakeram_256x128 fakeram_256x64}
set withdrawn_macro fakeram7_256x256
set supply_nets {VDD VSS}

# Memory map by role, with the path below each pipe and the master
set memory_map {
  payload_lo {u_payload u_bank_lo u_ram} fakeram_256x128
  payload_hi {u_payload u_bank_hi u_ram} fakeram_256x128
  bytecode0  {u_bytecode u_bank0 u_ram}  fakeram_256x64
  bytecode1  {u_bytecode u_bank1 u_ram}  fakeram_256x64
  stack      {u_stack u_bank u_ram}      fakeram_256x64
}

# Threshold flavours
# Synthesis maps to LVT, and the other two flavours are loaded for repair.
set threshold_flavours {LVT RVT SLVT}
set threshold_suffix(LVT) _L
set threshold_suffix(RVT) _R
set threshold_suffix(SLVT) _SL
set slvt_cap_pct 25.0

# Libraries by corner
set liberty_files {
  asap7sc7p5t_AO_@vt_@corner_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_@vt_@corner_nldm_220122.lib.gz
  asap7sc7p5t_OA_@vt_@corner_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_@vt_@corner_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_@vt_@corner_nldm_220123.lib
}
set corner_name(ss) SS
set corner_name(tt) TT
set corner_name(ff) FF

# Routing layers
set signal_layers M2-M7
set top_signal_layer M7
set top_supply_layer M9
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Cells kept from repair
# The weak xp and x1p sizes crowd pins. DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*}

# Floorplan
set floorplan(utilization) 0.52
# The core width is frozen with the RTL, at the width that 52% gave for the netlist of that day.
set floorplan(core_width) 367.20
set floorplan(ratio_min) 3.5
set floorplan(ratio_max) 4.5
set floorplan(height_min) 88.0
set floorplan(height_max) 93.0
# 2.16 um puts the core origin on both the row pitch and the M4 track pitch, so macro pins land on tracks.
set floorplan(margin) 2.16
set floorplan(halo) 2.0
set floorplan(north_strip) 5.6
set floorplan(west_strip) 17.28
set floorplan(back_gap) 1.08
# The gap between stacked macros is a whole number of M4 pitches, so the upper macro's pins stay on tracks.
set floorplan(stack_gap) 0.576
set floorplan(min_channel) 14.0
set floorplan(channel_share) 0.35
set floorplan(tap_distance) 25
set floorplan(pin_band) 2.0
set floorplan(pin_pitch) 0.096
set floorplan(utilization_tolerance) 0.02

# Unit placement by instance name, west to east
set floorplan(west_units) {u_reg_port u_reg_core u_reg_reset}
set floorplan(pipe_units) {u_pipe0 u_pipe1}

# Pin sides
set pins(north) {clk rst_n pl_* jd_*}
set pins(south) {mr_*}
set pins(west) {reg_* scan_* test_mode}

# Power grid
set pdn(rail_width) 0.018
set pdn(rail_pitch) 0.54
set pdn(m5_width) 0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 5.4
set pdn(m5_offset) 0.3
set pdn(m6_width) 0.288
set pdn(m6_spacing) 0.096
set pdn(m6_pitch) 5.4
set pdn(m6_offset) 0.513
set pdn(m8_width) 1.6
set pdn(m8_spacing) 3.8
set pdn(m8_pitch) 10.8
set pdn(m8_offset) 2.749
set pdn(m9_width) 1.6
set pdn(m9_spacing) 9.2
set pdn(m9_pitch) 21.6
set pdn(m9_offset) 5.0
set pdn(macro_m5_pitch) 2.7
set pdn(macro_m5_offset) 1.0
set pdn(via_stack_cut_pitch) 0.078
set pdn(via_stack_max_rows) 8
set pdn(m8_m9_cut_pitch) 0.114
set pdn(m8_resistance) 8.4e-3
set pdn(m9_resistance) 8.9e-3

# Scan
set scan(chains) 8
set scan(core_clock) clk
set scan(reg_clock) reg_clk
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(twins) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Scan flops take the regular threshold. A stitch has no logic, and with LVT its clock to QN at FF less the
# 8 ps hold uncertainty and the SI hold time left about 20 ps, under the 24 ps that layout repairs to.
set scan(flavour) RVT
# Flops on one clock net are stitched from the latest arrival to the earliest in steps of this many ps, and by
# location within a step.
set scan(order_step) 1.0
# A stitch that falls this many ps or less short of the layout's hold margin gets a launching flop one size up.
set scan(size_reach) 6
set scan(out_buffer) BUFx2_ASAP7_75t_L
set scan(enable_port_loads) 32
# Synchronizer flops stay plain, so that no chain passes through or ends on one.
set scan(keep_patterns) {u_core_reset.* u_reg_reset.* *sync*}
set scan(async_ports) {rst_n reg_rst_n}

# Placement
# Repairs keep to LVT, as synthesis does, and timing repair may take SLVT for logic, never for flops.
# RVT stays loaded for a later recovery of leakage.
set place(design_repair_dont_use) {*_ASAP7_75t_R *_ASAP7_75t_SL}
set place(timing_repair_dont_use) {*_ASAP7_75t_R DFF*_SL SDF*_SL}
set place(density) 0.62
set place(setup_margin) 0
set place(max_utilization) 80
set place(congestion_estimate) 1

# Spare cells
# The mix follows the fixes that control logic takes: two-input gates, inverters, AND-OR and OR-AND forms,
# AO22 with an inverter as the 2:1 multiplexer that the kit lacks, XOR, a buffer, and one scan flop. The
# pitch keeps the wire that a reconnection adds within its budget (Spare cells in the plan).
set spare(prefix) spare_
set spare(gates) {
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  INVx2_ASAP7_75t_L 2
  AO21x1_ASAP7_75t_L 1
  OA21x2_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
}
set spare(flop) SDFHx1_ASAP7_75t_R
set spare(tie) TIELOx1_ASAP7_75t_L
set spare(tie_pin) L
set spare(pitch) 30.0
set spare(control_pitch) 15.0
set spare(control_flops) 24
set spare(control_patterns) {
  u_reg_port.* u_reg_core.* u_counters.* u_dispatch.* u_loader.* u_reports.*
  u_pipe*.running* u_pipe*.reporting* u_pipe*.in_flight* u_pipe*.job_ready_q* u_pipe*.job_onehot*
  u_pipe*.bubble_q* u_pipe*.rr_above* u_pipe*.next_valid* u_pipe*.next_onehot* u_pipe*.next_above*
  u_pipe*.rpt_*
}
# The register core and the counters each get at least two clusters within the fine pitch of their registers'
# centre: release 2.2's change in them took ten gates of the one cluster there and five from the next.
set spare(near_units) {u_reg_core u_counters}
set spare(near_clusters) 2
set spare(revision_pattern) {u_reg_port.g_revision*.u_bit.u_*}
set spare(revision_bits) 8

# Clock tree
# Clock wires are estimated on M5 with the extraction rules, and clock nets route on M5 to M7. The tree
# builder spends no skew on timing, and its limit is below the skew that routing adds to its own.
set cts(wire_layer) M5
set cts(trunk_layers) M5-M7
set cts(root_buffer) BUFx24_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts(max_skew) 6
set cts(max_sink_slew) 50
# Longest wire between two cells of the tree and largest span of a leaf's flops, in um; 0 leaves the builder's
# own. Buffering every 50 um with leaves of at most 60 um took the routed skew at sign-off from 29.7 to
# 19.4 ps, but the builder buffers the ungated tree too: 0.54 mW more outside the macros, over the
# power goal there, and 3,970 hold cells (runs/clock-tree.rst, run d50m60). Release 3.1 builds with neither.
set cts(buffer_distance) 0
set cts(leaf_diameter) 0
set cts(port_buffer) BUFx4_ASAP7_75t_L
set cts(port_driver_reach) 10.0
set cts(macro_clock_pin) clk
set cts(macro_gate_pattern) ICG*
set cts(gate_clock_pin) CLK
set cts(gate_enable_pin) ENA
set cts(gate_test_pin) SE
set cts(gate_output_pin) GCLK
# A register-tree gate's flops may be split into parts whose bounding box has a half-perimeter of at most this
# many um, each behind a copy of the gate, no part with fewer flops than the least; 0 splits none. Splitting at
# 40 um took the routed skew from 24.3 to 21.0 ps at SS, but each copy moves the buffers that spread its part
# from below the gate to above it, where they switch in every cycle: 1.4 mW more clock power at 60 um, over the
# power goal outside the macros (runs/clock-tree.rst).
set cts(gate_reach) 0
set cts(gate_split) {*}
set cts(gate_part_least) 8
# The macros take their clock from a branch of their own at the clock port, and the register tree waits
# behind a few buffers, so that the macros lead the registers and their 50 ps input hold needs no buffers.
set cts(macro_root_buffer) BUFx24_ASAP7_75t_L
# A macro's clock gate drives the macro's 25 fF clock pin: ICGx8DC takes about a third of the synthesized
# ICGx2's delay at that load. The branch is built for speed: a buffer at the port and one for each pipe's
# five gates, which stand within about 120 um of each other.
set cts(macro_gate_cell) ICGx8DC_ASAP7_75t_L
set cts(macro_group_buffer) BUFx24_ASAP7_75t_L
set cts(register_delay_buffer) BUFx12_ASAP7_75t_L
set cts(register_delay_stages_max) 8
# The macros need a lead of 75 ps at the fast corner. The tree aims higher, for what routing changes: up to
# 10 ps at FF on pipe 0's macro branch in release 2.1's runs.
set cts(macro_lead_min) 75
set cts(macro_lead_aim) 88

# Timing repair after the tree
set post_cts(dont_use) {*_ASAP7_75t_R DFF*_SL SDF*_SL}
# The delay cells are taken in the regular threshold, which gives a fifth more delay per cell than LVT at FF,
# so the 300 ps of the register port clock's hold uncertainty takes fewer of them.
set post_cts(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set post_cts(setup_margin) 10
set post_cts(hold_margin) 8
set post_cts(delay_cell_clock) reg_clk
set post_cts(max_buffer_percent) 30
set post_cts(max_utilization) 80
# Port buffers through which setup has less than this to spare are kept from hold repair (hold_guards.tcl).
set post_cts(port_setup_reserve) 150
# Crossings are kept apart from the hold repair of their launching clock where that clock's hold uncertainty
# asks for long delays: from the register port clock into the core clock.
set post_cts(crossing_clocks) {reg_clk clk}
# The nets into crossing ends are kept from hold repair in both directions.
set post_cts(crossing_end_clocks) {reg_clk clk clk reg_clk}

# Routing
# Capacity cuts near those of placement, higher on the crowded lower layers. M6 and M7 are cut less, as M6 is
# the only horizontal layer on which clock trunks can cross the macros. Cut like M4 and M5, it left no room
# over the payload banks, and the router took trunks round by the top of the die, up to 16 ps late.
set route(layer_adjustments) {M2-M3 0.3 M4-M5 0.2 M6-M7 0.1}
set route(congestion_iterations) 100
set route(setup_margin) 5
set route(hold_margin) 24
set route(time_limit) 3600
set route(extraction_rules) rcx_patterns.rules

# ECO on the routed database
# Hold is mended to the margin of the timing budget, beyond the clocks' hold uncertainty, and an allowance
# more: the stage's own extraction read the worst hold end 3.4 ps higher than sign-off did.
set eco(setup_margin) 5
set eco(hold_margin) 20
set eco(hold_allowance) 4
set eco(rounds) 3
# Clock balance in the first rounds of the ECO (runs/clock-tree.rst): the sizes that a clock cell may take,
# smallest first, the cells where a path's walk up the tree stops (the delay stages, the register tree's root
# and the macro branch), the most moves in a round, and the rounds that balance; each such round routes its
# moves again, and the next reads the wires as routed, since routing the first round's moves put one leaf
# 14 ps later than the balance had it.
set eco(clock_sizes) {
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
set eco(clock_stop) clock_delay_*
set eco(clock_stop_cells) {clkbuf_0_clk u_macro_clock_root}
set eco(clock_moves) 80
set eco(clock_rounds) 2

# Final stage
# Each flavour needs fill of its own implant beside its cells.
set final(fill_cells) {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set final(rcx_model,ss) 0
set final(rcx_model,tt) 0
set final(rcx_model,ff) 0
set final(image_width) 1400

# Leakage stage after routing: a cell moves from LVT to RVT when the worst setup path through it keeps
# slack_min at SS; a path that then ends under slack_keep takes its moved cells back. The worst setup slack of
# the block may not fall by more than the tolerance.
set leakage(slack_min) 150
set leakage(slack_keep) 100
set leakage(tolerance) 0.5
set leakage(rounds) 40
set leakage(paths_per_round) 100000
set leakage(kept_masters) ICG*
set leakage(kept_cells) {{*sync.stage\[0\]*}}
