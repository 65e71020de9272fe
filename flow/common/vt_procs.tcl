# slack that the Vt recovery judges a swap by, shared with the leakage report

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
