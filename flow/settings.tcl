proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "settings: $name is not set, so run the stages through make"
  }
  return $default
}

set design [setting DESIGN_NAME hawea_dbg]
set netlist [setting SYNTH_NETLIST build/synth/hawea_dbg.v]
set sdc_file [setting SDC_FILE]
set result_dir [setting PNR_DIR build/pnr]
set_thread_count [setting THREADS 4]

# kit views, as synthesis reads them
set platform [setting PLATFORM_DIR]
set view_lefs [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]]
set view_libs [concat [setting SLOW_LIB_FILES] [setting MACRO_LIB_FILES]]
set site asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
# The kit's delay cells fall under *xp* with the weak cells. Hold repair alone may use the regular-Vt
# ones, which give two to three times the delay of a BUFx4 for the same area.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# floorplan
set target_utilization 0.54
# measured on the routed layout: 9,316 um2 of standard cells (taps and fill left out) from 8,591 um2
# synthesized with scan twins
set growth_after_synthesis 1.09
set bank_master fakeram_256x64
set fifo_master fakeregfile_64x64
set macro_halo 1.08
set bank_channel 12.0
# the fifo column stands 21.6 um (eight half pitches of the M5 straps) west of the banks, so the straps cross its supply pins as they cross the banks'
set fifo_to_banks 13.24
set channel_mouth_depth 4.32
# core edges on a 2.16 um grid, the least common step of the 0.27 um rows and the 0.048 um M4 and M5 tracks
set outline_step 2.16
# the die fixed at the RTL freeze of release 1.0, which the limits bound at 31,400 um2, and kept since
set fixed_die {250.56 125.28}
set core_margin_x 4.32
set core_margin_y 2.16
set tap_master TAPCELL_ASAP7_75t_R
# the first tap stands one distance into a row and each well sees one every distance, so the 30 um rule leaves 25
set tap_distance 25.0
set pin_corner_keepout 6.0

# scan
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set clock_ports {mclk cclk fclk}
set port_buffer_cell BUFx4_ASAP7_75t_R
set sync_first_stage_names *first_stage*

# placement
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7

# spares
# Groups stand on a grid of tiles of this pitch at most, and along the channels between the banks.
# The spare flops are the chains' own scan flop, so that a fix can take one onto a chain.
set spare_pitch 30.0
set spare_cell_suffix _ASAP7_75t_R
set spare_tie_cell TIELOx1
set spare_rows {
  {SDFHx1 flop0 INVx1 inv0 NAND2xp5 nand0 TIELOx1 tie NOR2xp33 nor0 AOI22xp5 aoi0}
  {SDFHx1 flop1 INVx1 inv1 NAND2xp5 nand1 NOR2xp33 nor1 OAI22xp5 oai0 AO22x1 ao0}
}
set spare_area_limit 50.0
set revision_pattern {^u_ahb_slave\.g_release\\?\[([0-9]+)\\?\]\.u_bit\.tie_(high|low)$}

# clock tree, times in ps
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_held_cell BUFx2_ASAP7_75t_L
set clock_trunk_layers M5-M7
set clock_skew_target 40
# options of the tree builder that the hooks add
set tree_options {}
# A lead of 25 ps at the fast corner with the launch registers' clock-to-output covers the macros'
# 50 ps hold and 8 ps uncertainty. Two more cover the change from estimates to extraction.
set sram_clock_lead 27
set sram_branch_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set sram_pin_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The hand-off views of release 1.2 read setup 13.5 ps (mclk) and 14.8 ps (cclk) below the sign-off,
# and the views are timed as this flow times. The repair keeps 15 ps, so that no path that the
# sign-off passes is left failing in the views of either grade.
set setup_margin 15
set hold_margin 3
# options of the hold repair that the hooks add
set hold_repair_options {}
# The shift stage repairs to the functional stages' margin. The constraints' 8 ps hold uncertainty is
# already in the slack, and on release 1.0 the least shift link slack at FF fell only from 5.2 ps on
# this stage's estimates to 4.9 ps routed (without the stage's cells), while a 10 ps margin padded 65
# ends that never failed.
set shift_hold_margin 3

# the tool set's own commands for a stage, where it has any
proc stage_hook {stage} {
  if {[info exists ::env(PNR_HOOK_DIR)] && [file exists $::env(PNR_HOOK_DIR)/$stage.tcl]} {
    source $::env(PNR_HOOK_DIR)/$stage.tcl
  }
}

proc load_views {} {
  foreach lef $::view_lefs {
    read_lef $lef
  }
  foreach lib $::view_libs {
    read_liberty $lib
  }
}

proc load_timing {} {
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc repair_hold {margin} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use $::hold_delay_cells
}

proc save_stage {name {with_def 1}} {
  file mkdir $::result_dir
  write_db $::result_dir/$name.odb
  if {$with_def} {
    write_def $::result_dir/$name.def
  }
}

# every spare and revision cell as the spares stage left them: the gates and ties fixed and kept,
# spare inputs on their group's tie alone, spare outputs open, each revision pair side by side
proc check_spares {{list_file ""}} {
  if {$list_file eq ""} {
    set list_file $::result_dir/spares.txt
  }
  set block [ord::get_db_block]
  set faults {}
  set counts {}
  set pairs {}
  set in [open $list_file r]
  while {[gets $in line] >= 0} {
    set words [split $line]
    set kind [lindex $words 0]
    dict incr counts $kind
    if {$kind eq "group"} {
      continue
    }
    set group {}
    if {$kind eq "revision"} {
      lassign $words - bit name master role
    } else {
      lassign $words - name master group
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], not $master"
    }
    set kept [expr {$kind ne "flop"}]
    if {[$inst isDoNotTouch] != $kept || ($kept && ![$inst isFixed])} {
      lappend faults "$name is [$inst getPlacementStatus] with dont_touch [$inst isDoNotTouch]"
    }
    set tie_net [$block findNet spare_${group}_low]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} {
        lappend faults "[$iterm getName] is off its group's tie"
      }
      if {![$iterm isOutputSignal]} {
        continue
      }
      set loads 0
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {$kind eq "tie" && ![string match spare_${group}_* [[$load getInst] getName]]} {
              lappend faults "[$load getName] is on the tie of spare group $group"
            }
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          incr loads
        }
      }
      if {$kind in {gate flop} && $loads > 0} {
        lappend faults "[$iterm getName] drives $loads loads"
      }
      if {$kind eq "tie" && $net ne $tie_net} {
        lappend faults "[$iterm getName] drives another net than spare_${group}_low"
      }
      if {$kind in {tie revision} && ($net eq "NULL" || ![$net isDoNotTouch])} {
        lappend faults "the net of [$iterm getName] is not kept"
      }
      if {$kind eq "revision" && ($role eq "drives") != ($loads > 0)} {
        lappend faults "[$iterm getName] has $loads loads, where it $role"
      }
    }
    if {$kind eq "revision"} {
      dict lappend pairs $bit [$inst getBBox]
    }
  }
  close $in
  dict for {bit boxes} $pairs {
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] left right
    if {[llength $boxes] != 2 || [$left yMin] != [$right yMin] || [$left xMax] != [$right xMin]} {
      lappend faults "the two cells of revision bit $bit are not side by side"
    }
  }
  if {[llength $faults] > 0} {
    error "spares: [llength $faults] faults, such as [join [lrange $faults 0 9] {; }]"
  }
  puts "spares: [dict get $counts group] groups of [expr {[dict get $counts gate] + [dict get $counts flop]}] cells\
    and [dict size $pairs] revision pairs as placed, inputs tied and outputs open"
}
