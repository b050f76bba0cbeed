# ----------------------------------------------------------------------------
# setup.tcl
# Paths, libraries and settings of the az_focuser flow
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib flow.tcl]

# ============================================================================
# Paths
# ============================================================================

set design        az_focuser
set flow_dir      [file normalize [file dirname [info script]]]
set build_dir     [flow_env FLOW_BUILD   build/flow]
set netlist       [flow_env FLOW_NETLIST build/flow/synth/az_focuser.v]
set dont_use_file [flow_env DONT_USE_FILE build/cells/dont_use.txt]
set sdc_file      constraints/az_focuser.func.sdc
set shift_sdc     constraints/az_focuser.shift.sdc
set thread_count  [flow_env FLOW_THREADS 8]

set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

file mkdir $build_dir

# ============================================================================
# Libraries
# ============================================================================

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

set bank_master    RM_IHPSG13_1P_256x48_c2_bm_bist
set delay_master   RM_IHPSG13_1P_64x64_c2_bm_bist
set reorder_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_masters  [list $bank_master $delay_master $reorder_master]

set macro_lefs [lmap master $macro_masters { file join $sram_dir lef $master.lef }]

# The standard cells take the flow platform's views, which sign-off times
# with. The SRAM views come from the PDK, because the platform's copies give
# the read data outputs a capacitance limit of almost zero.
set corner_libs [dict create \
    slow [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              [lmap master $macro_masters { file join $sram_dir lib ${master}_slow_1p08V_125C.lib }]] \
    fast [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              [lmap master $macro_masters { file join $sram_dir lib ${master}_fast_1p32V_m55C.lib }]]]
set setup_corner slow
set hold_corner  fast

# ============================================================================
# Routing
# ============================================================================

# Signals stay on Metal1 to Metal5. Metal1 carries only cell pins and rails.
set signal_layers      Metal2-Metal5
set clock_layers       Metal2-Metal5
set routing_adjustment 0.3

# Global routing takes capacity off by layer instead of the flat share that
# placement sees. Nearly every pin is reached through Metal2, and a crowded
# Metal2 is what slows detailed routing, while Metal4 and Metal5 are left
# almost free.
set route_adjustment   {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# The cells' pins lie on a grid of 0.48 in x and 0.42 in y on every layer,
# which the platform's own tracks miss.
set track_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# ============================================================================
# Floorplan
# ============================================================================

set site_name           CoreSite
set site_width          0.48
set row_height          3.78
set aspect_ratio        1.6
set target_utilization  0.52
set keepout_ratio       0.2
set macro_halo          10.0

# Row pieces narrower than the 75.6 um TopMetal1 strap pitch may meet no
# strap and stay unpowered, so they are dropped.
set min_row_width       80.0

# 10 um margins, rounded up so that the core starts on whole sites (0.48),
# whole rows (3.78) and the 0.42 track grid.
set core_margin_x       10.08
set core_margin_y       11.34

# Die height in um, frozen at RTL freeze. The scan netlist of that RTL sized
# it at 1262.76 um for 52 % utilization over the core less the keep-out,
# which the row grid takes to 1262.52 um (die 2019.84 x 1262.52 um).
set die_height          1262.52

# Macros in data-flow order: master, instance pattern and one slot per
# instance (orientation, lower-left x and y on the die). Instances take the
# slots in the order of their names. A coordinate "east D" or "north D" puts
# the macro's far edge D um inside the die edge, and "keepout D" puts its
# east edge D um west of the keep-out.
set macro_plan [list \
    $bank_master    * {{MX 30 40} {R0 30 259} {MX 30 438} {R0 30 657}} \
    $delay_master   * {{MX {keepout 30} 30} {R0 {keepout 30} 194}} \
    $reorder_master * {{R0 {east 30} {north 30}}}]

set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3
set pin_pitch_north      1.92
set pin_pitch_east       3.84

# ============================================================================
# Spare cells
# ============================================================================

# Groups of spare cells for metal-only changes, placed and fixed at the
# floorplan. Each group abuts in one row, its tie cell first and then the
# cells below. The tie holds every input low, the flop's clock and reset
# included, so the flop stays in reset and off the clock trees. Outputs are
# left open.
set spare_prefix    spare_
set spare_groups    16
set spare_tie       sg13g2_tielo
set spare_cells [list \
    nand        sg13g2_nand2_1 \
    nor         sg13g2_nor2_1 \
    inverter_a  sg13g2_inv_1 \
    inverter_b  sg13g2_inv_1 \
    buffer      sg13g2_buf_1 \
    xor         sg13g2_xor2_1 \
    mux         sg13g2_mux2_1]

# The first groups serve the configuration and strip control registers,
# where changes of the register map land. They add a flop and four buffers
# for a hold delay of the cfg_clk crossings.
set control_groups    8
set control_grid      {4 2}
set control_registers {u_regs.* u_strip.*}
set control_cells [list \
    flop        sg13g2_sdfrbpq_1 \
    delay_a     sg13g2_buf_1 \
    delay_b     sg13g2_buf_1 \
    delay_c     sg13g2_buf_1 \
    delay_d     sg13g2_buf_1]

# Both kinds of group are shared out over a grid of tiles by the weight of
# the cells that a first global placement puts in each tile: the control
# groups over the box of their registers, the others over the core, where a
# register weighs as much as four other cells. That placement runs on one
# thread, so that the spares do not move with FLOW_THREADS.
set spare_grid      {6 4}
set spare_weights   {register 1.0 logic 0.25}

# ============================================================================
# Placement and scan
# ============================================================================

set place_density   0.60
set scan_chains     8
set reset_ports     {core_rst_n cfg_rst_n}

# Chains shift through the cfg_clk flops first and cross to core_clk once,
# through a lockup flop on the falling edge of core_clk, since the two clock
# ports may arrive up to 0.5 ns apart.
set scan_domains    {cfg_clk core_clk}

# Only these chains take cfg_clk flops, and the functional constraints count
# their scan inputs from cfg_clk and the other chains' from core_clk. The
# register box lies in their strips, and a cfg_clk flop placed in another
# strip changes places with a core_clk flop of the nearest of them.
set scan_cfg_chains {1 2 3}
set lockup_master   sg13g2_dfrbpq_1
set lockup_inverter sg13g2_inv_1
set lockup_tie      sg13g2_tiehi

# ============================================================================
# Planned trees
# ============================================================================

# The scan enable and the synchronized resets reach most registers. Each gets
# a tree of its own, planned by location before any repair, at the fanout
# limit of the library. The trees aim under the transition limit less the
# repair margin, with room for the routed wires, since no later repair
# touches them.
set tree_ports          {scan_en}
set tree_synchronizers  {u_core_reset u_cfg_reset}
set tree_fanout         8
set tree_buffers        {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_slew           0.5

# ============================================================================
# Spacing rules and noise
# ============================================================================

# The reset nets are static, so a switching neighbour moves them against
# their driver alone, and a glitch clears registers in mid-frame. They are
# routed at twice the width and five times the spacing. The trunk (tree
# levels 0 and 1, the root and the nets ahead of the selects) keeps three
# times the spacing. With five, and larger buffers at its loads, sign-off
# read up to 0.89 ns of transition at the far end of the level-1 nets, which
# the rule takes through about 150 vias (57 without a rule). Clock nets above
# the leaves keep twice the spacing. The router's estimate of the reset nets
# does not see spacing, so tree drivers are also grown until the estimate is
# under the aim or the buffer is the largest. A buffer grown so gives a size
# back where the net above it goes over the trees' transition aim with the
# largest driver.
set reset_rule          reset_space
set reset_leaf_rule     reset_leaf_space
set reset_trunk_rule    reset_trunk_space
set reset_trunk         {_tree_[01]_[0-9]+_net$}
set reset_spacing       *5
set reset_trunk_spacing *3
set reset_width         *2
set clock_rule          clock_space
set clock_spacing       *2
set noise_aim           0.30

# ============================================================================
# Clock trees
# ============================================================================

# Leaves drive at most the library's fanout limit of 8, on clocks too. The
# tree is built of buffers alone, strong ones above the leaves, and spaces
# them by its slew aim rather than by a fixed distance.
set cts_cluster_size    8
set cts_max_skew        0.15
set cts_root_buffer     sg13g2_buf_16
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# cfg_clk has far fewer sinks than core_clk, so its tree is delayed at the
# root by a chain of these. In capture, the core's copy of the pending
# parameter set is a bare wire from cfg_clk to core_clk flops, and with the
# 0.5 ns port skew it holds at the fast corner only with cfg_clk's registers
# clocked at least 0.50 ns after core_clk's there (specification section
# 5.1). The chain is matched at that corner on global routes, to the floor
# plus half a chain buffer (0.02 ns) and a guard of 0.05 ns. The estimate
# reads the lead 0.024 ns under sign-off there (run r20), on the safe side.
# The delay costs hold only on the few paths from core_clk to cfg_clk.
set cts_match_buffer    sg13g2_buf_2
set cfg_clock_corner    fast
set cfg_clock_delay     0.57
set lockup_clock_buffer sg13g2_buf_2

# The SRAM clock pins are driven ahead of the registers, as hold margin on
# the SRAM inputs, whose setup slack is about 5 ns. Each macro gets its own
# buffer on an earlier net of the tree, whose driver stands within reach of
# the clock pins, and the buffer drives the long wire. The six-level tree
# offers no net within reach that gives the full lead: the root net gives
# about 0.77 ns at the slow corner and 0.36 ns at the fast one, the nets
# that reach the far banks about 0.58 and 0.26 ns. The registers that
# drive the SRAM inputs are clocked one launch buffer after their leaf to
# make up for it, and one more where a macro leads by less than the short
# lead at the fast corner. On the clock nets' layer values the clock stage
# reads the mean lead 27 ps over sign-off at slow and 9 ps under it at fast
# (run r20); with the taps within reach it landed at 0.78 ns at 7.52 ns and
# at about 0.67 ns at 6.67 ns (run r23).
#
# At 6.67 ns the SRAM read captures keep the flow's aim of +0.20 ns of setup
# at the slow corner down to no lead at all (+0.962 ns at a lead of 0.74 ns,
# run r22), and the SRAM inputs keep over 3.5 ns of setup at a lead of
# 1.0 ns, so the window of the mean lead at the slow corner is 0.0 to 1.0 ns
# (specification section 10.1). The lead aimed at stays 0.85 ns, as hold
# margin on the SRAM inputs.
set macro_clock_lead    0.85
set macro_lead_window   {0.0 1.0}
set macro_clock_buffer  sg13g2_buf_16
set macro_clock_reach   1200.0
set macro_launch_buffer sg13g2_buf_4
set macro_short_lead    0.30

# ============================================================================
# Timing repair
# ============================================================================

# Both modes are timed, so that the repairs see the shift and capture paths
# at the shift clocks as sign-off does. The clock tree is built in
# functional mode alone.
set timing_modes        {func shift}

# Each margin covers the 99th percentile of the optimistic error, against
# sign-off's routed parasitics, of the parasitics on which it is used, for
# the endpoints within 1 ns of setup or 0.2 ns of hold, plus a guard (make
# estimate-correlation and make slack-identity on run r20, trial C).
#
# Setup is repaired at the clock tree stage and at global route on the
# global-route estimate, which reads setup up to 0.162 ns better than
# sign-off at the slow corner at 7.52 ns, and 0.190 ns at 6.67 ns (run r23).
# The margin adds a guard of 0.02 ns. On the extracted wires the flow's setup
# slack is at most 0.4 ps better than sign-off's, and the repairs there keep
# a guard of 0.05 ns.
#
# Hold is repaired on the extracted wires alone. The global-route estimate
# reads hold at the fast corner up to 0.073 ns better than sign-off on the
# registers, 0.096 ns between the clocks and 0.137 ns at the SRAM inputs,
# and margins that cover those took the clock stage to 1,539 hold buffers
# (trial D). On the extraction the flow's hold slack is within 1.9 ps of
# sign-off's, so each hold margin is that and a guard of 0.02 ns. The
# margins are carried by the hold uncertainty, and hold repair aims just
# under zero, so that it spends no buffers on ends that already meet them.
set cts_setup_margin       0.21
set route_setup_margin     0.21
set extracted_setup_margin 0.05
set hold_margin            0.022
set cross_hold_margin      0.022
set macro_hold_margin      0.022
set hold_repair_margin     -0.001

# The transition limits of the constraints are repaired with a tenth in hand
# before routing. The global-route estimate reads the transition at the
# other data pins at most 0.052 ns (8 % of the limit) under sign-off at the
# 99th percentile, and at the clock tree buffers' inputs at most 0.010 ns.
# The planned trees keep their own aim, 0.14 ns under the limit, against at
# most 0.077 ns read under sign-off at their buffers' inputs (run r20).
set slew_margin         10

# ============================================================================
# Routing and fill
# ============================================================================

set antenna_diode       sg13g2_antennanp
set antenna_margin      10
set route_end_iteration 64

# Fill cells only: the decap cells break rule M1.b.
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules    $platform_dir/rcx_patterns.rules

# The routed wires are extracted by the open extractor that sign-off runs,
# from a DEF, since the layout tool's own extractor gave each net up to half
# again the capacitance from the same rules (run r19). Cuts take the
# technology LEF's resistance.
set extractor           [flow_env FLOW_EXTRACTOR openroad]
set cut_resistance      {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Wire values of the estimates and the vias, fitted to this design's routed
# extraction (scripts/fit_wire_rc.py), in place of the platform's, whose vias
# take a tenth of the technology LEF's resistance.
set wire_settings       [file join [file dirname [info script]] wire_rc.tcl]

# The rules hold one nominal model. Sign-off times the slow corner with its
# capacitance scaled up and the fast one scaled down by the spread of the
# kit's other rule sets, and the flow's extraction does the same.
set corner_capacitance  {slow 1.12 fast 0.88}
set python              [flow_env PYTHON python3]
