# RESET PAIR REGISTERS CLOCKED EARLIER
# Sourced by the ECO stage (ULSC_ECO_EDITS) before its repairs, on a routed top.
#
# Each pair's reset register in the reset distribution drives the rst_n pins of its two tiles, and
# the tile's view asks 266 ps of setup at rst_n (SS), since its reset reaches 2,168 registers
# (design review R16). On run 34 the register of pair 3 stands 314 um north of its tiles' pins,
# beside the reset synchronizer that feeds it, and its path misses the one-period bound by 54 ps
# at SS in func and mbist (sign-off of run 34). The register is no port register and its own data
# input, from the core reset, has slack to spare, so its clock pin moves up the spine's tree, one
# buffer level at a time, while the tile pins miss setup, as long as
#  - the setup slack at its data input stays at least ULSC_RESET_SKEW_GUARD (ps) at SS, and
#  - the hold slack of every path it launches stays at least ULSC_RESET_SKEW_HOLD (ps) at FF,
# each read after the move with the routed parasitics. A move that breaks either is undone.
# The clock pin joins the net that drives its leaf buffer's input: the wire to that net's
# nearest point is new, and the stage's router draws it.
set reset_skew_guard [expr { [env_var_exists_and_non_empty ULSC_RESET_SKEW_GUARD] ? $::env(ULSC_RESET_SKEW_GUARD) : 30 }]
# The hold guard defaults to the stage's own hold margin, since its hold repair follows.
set reset_skew_hold [expr { [env_var_exists_and_non_empty ULSC_RESET_SKEW_HOLD] ? $::env(ULSC_RESET_SKEW_HOLD) : $hold_margin }]
set reset_skew_levels 3

set ::reset_skew_endpoint ""
proc reset_skew_slack { pin kind corner } {
  set worst Inf
  foreach path [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 20 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
      set ::reset_skew_endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return $worst
}

proc reset_skew_data_slack { inst kind corner } {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"]
  set worst Inf
  foreach path [find_timing_paths -to $pin -path_delay $kind -corner $corner] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc reset_skew_launch_slack { inst kind corner } {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  return [reset_skew_slack $pin $kind $corner]
}

# Hold of the paths that the register launches, leaving out endpoints whose own setup slack at SS
# exceeds their hold miss by ULSC_RESET_SKEW_ROOM (ps): the stage's hold repair buffers those at
# the endpoint, off the paths to the tile pins. A miss beyond ULSC_RESET_SKEW_REPAIR (ps) counts
# in any case.
set reset_skew_room [expr { [env_var_exists_and_non_empty ULSC_RESET_SKEW_ROOM] ? $::env(ULSC_RESET_SKEW_ROOM) : 100 }]
set reset_skew_repair [expr { [env_var_exists_and_non_empty ULSC_RESET_SKEW_REPAIR] ? $::env(ULSC_RESET_SKEW_REPAIR) : 30 }]
proc reset_skew_hold_slack { inst } {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst Inf
  set ::reset_skew_endpoint ""
  set ::reset_skew_repaired {}
  # Each search frees the paths of the one before, so the names and slacks are read out first.
  set found {}
  foreach path [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1] {
    lappend found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  foreach {end slack} $found {
    if { $slack < $::reset_skew_hold && $slack >= -$::reset_skew_repair } {
      set setup Inf
      foreach setup_path [find_timing_paths -to $end -path_delay max -corner slow] {
        set setup [expr { min($setup, [get_property $setup_path slack]) }]
      }
      if { $setup - ($::reset_skew_hold - $slack) > $::reset_skew_room } {
        lappend ::reset_skew_repaired [format "%s %.1f" $end $slack]
        continue
      }
    }
    if { $slack < $worst } {
      set worst $slack
      set ::reset_skew_endpoint $end
    }
  }
  return $worst
}

set reset_skew_moves 0
foreach inst [$block getInsts] {
  if { ![string match {u_reset_dist/pair_rst_n*} [$inst getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  for { set level 0 } { $level < $reset_skew_levels } { incr level } {
    set launch [reset_skew_launch_slack $inst max slow]
    if { $launch >= 0 } {
      break
    }
    set leaf_net [$clock getNet]
    set driver [$leaf_net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set upper_net ""
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set upper_net [$iterm getNet]
      }
    }
    if { $upper_net eq "" || [$upper_net getFirstOutput] eq "NULL" } {
      break
    }
    $clock disconnect
    $clock connect $upper_net
    set data [reset_skew_data_slack $inst max slow]
    set hold [reset_skew_hold_slack $inst]
    set hold_end $::reset_skew_endpoint
    foreach entry $::reset_skew_repaired {
      puts "RESET SKEW hold left to the repair at [lindex $entry 0]: [lindex $entry 1] ps (FF)"
    }
    set now [reset_skew_launch_slack $inst max slow]
    if { $data < $reset_skew_guard || $hold < $reset_skew_hold } {
      $clock disconnect
      $clock connect $leaf_net
      puts [format "RESET SKEW %s: kept on %s (one level up: data setup %.1f ps, launch hold %.1f ps at %s, launch setup %.1f ps)" \
        [$inst getName] [$leaf_net getName] $data $hold $hold_end $now]
      break
    }
    incr reset_skew_moves
    puts [format "RESET SKEW %s: %s -> %s, launch setup %.1f -> %.1f ps, data setup %.1f ps, launch hold %.1f ps (FF) at %s" \
      [$inst getName] [$leaf_net getName] [$upper_net getName] $launch $now $data $hold $hold_end]
  }
}
puts "RESET SKEW moves: $reset_skew_moves"
