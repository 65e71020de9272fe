# slack that the Vt recovery judges a swap by, and the cells it restores, shared with the leakage report

proc swap_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    set drivers {}
    if {[$iterm isOutputSignal]} {
      set drivers [list $iterm]
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          lappend drivers $pin
        }
      }
    }
    foreach pin $drivers {
      set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      set slack [expr {min($slack, [sta::time_sta_ui [get_property $sta_pin slack_max]])}]
    }
  }
  return $slack
}

proc setup_slack {} {
  sta::delays_invalid
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# cells on the setup paths that end below a limit, with the loads of each driver on them, in path order
# The pins are read before any cell changes, since a timing update frees the paths.
proc cells_on_paths {limit} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $limit] {
    foreach pin [[$path_end path] pins] {
      set insts [list [$pin instance]]
      if {[$pin is_driver] && [$pin net] ne "NULL"} {
        foreach load [get_pins -quiet -of_objects [$pin net] -filter "direction==input"] {
          lappend insts [$load instance]
        }
      }
      foreach inst $insts {
        set inst [sta::sta_to_db_inst $inst]
        if {$inst ne "NULL"} {
          lappend cells $inst
        }
      }
    }
  }
  return $cells
}
