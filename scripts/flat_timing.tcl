# flat timing of the top, each tile instance timed from the tile's own netlist and parasitics

set top kpc_engine
set tile kpc_tile
set mode $::env(MODE)
set corner $::env(CORNER)
set label "flat_timing:$mode:$corner"

proc finish {figure verdict} {
  global label top
  puts "CHECK $label $top $figure setup>=0,hold>=0,unannotated=0 $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "flat timing: missing $path"
    finish missing_input FAIL
  }
}

if {[catch {
  set top_netlist $::env(TOP_NETLIST)
  set tile_netlist $::env(TILE_NETLIST)
  set top_spef $::env(TOP_SPEF)
  set tile_spef $::env(TILE_SPEF)
  # the mode's constraints and variables as signoff reads them
  set mode_lines [exec python3 -c {
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for mode in config.get("mode", []):
    if mode["name"] == sys.argv[2]:
        for path in mode["sdc"]:
            print("sdc", path)
        for name, value in mode.get("vars", {}).items():
            print("var", name, value)
} signoff/$top.toml $mode]
  set sdc_files {}
  foreach line [split $mode_lines \n] {
    lassign $line kind name value
    if {$kind eq "sdc"} {
      lappend sdc_files $name
    } elseif {$kind eq "var"} {
      set ::env($name) $value
    }
  }
  if {![llength $sdc_files]} {
    puts "flat timing: no mode $mode in signoff/$top.toml"
    finish error FAIL
  }

  # a trial run without parasitics reports its figures and fails
  set with_parasitics [expr {$top_spef ne "none" || $tile_spef ne "none"}]
  foreach path [concat $top_netlist $tile_netlist $sdc_files] {
    need_file $path
  }
  if {$with_parasitics} {
    need_file $top_spef
    need_file $tile_spef
  }

  # libraries
  source flow/common/asap7.tcl
  source flow/$top/config.tcl
  foreach path [all_cell_libs $corner] {
    need_file $path
    read_liberty $path
  }
  foreach {name views} $macro_libs {
    if {$name eq $tile} continue
    set path [dict get $views $corner]
    need_file $path
    read_liberty $path
  }

  # netlists, the tile as a module of the top
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design $top
  set tiles [get_cells -filter "ref_name == $tile"]
  if {[llength $tiles] != 8} {
    puts "flat timing: [llength $tiles] instances of $tile in $top, expected 8"
    finish wrong_netlist FAIL
  }
  foreach instance $tiles {
    if {![llength [get_cells -quiet [get_full_name $instance]/*]]} {
      puts "flat timing: [get_full_name $instance] is a black box, so $tile_netlist does not define $tile"
      finish wrong_netlist FAIL
    }
  }

  # parasitics
  # The SDC's port budgets read clock latency when it is sourced, and a set_load read after the SPEF is timed wrongly
  # until the SPEF is read again, so the SPEF goes in before and after the constraints.
  proc read_parasitics {} {
    global top_spef tile_spef tiles
    read_spef $top_spef
    foreach instance $tiles {
      read_spef -path [get_full_name $instance] $tile_spef
    }
  }
  if {$with_parasitics} {
    read_parasitics
    set ::clock_tree_built 1
  }

  # port budgets from the top's own registers
  # At the top each tile is a block, so the port budgets count from the mean clock arrival at the top's registers.
  # Flat, the tiles' registers would join that mean: it moved from 464.6 to 580.9 ps at SS, which shifted every
  # input by 116 ps. Each SDC is read through a copy that drops the tiles' registers from the mean.
  proc top_registers_only {} {
    global tiles
    catch {rename ::clock_arrival::every_latency {}}
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    set prefixes {}
    foreach instance $tiles {
      lappend prefixes "[get_full_name $instance]/"
    }
    proc ::clock_arrival::latencies {{skip {}}} [string map [list PREFIXES [list $prefixes]] {
      set found {}
      dict for {clock pins} [every_latency $skip] {
        dict for {pin corners} $pins {
          set name [sta::get_full_name $pin]
          set inside 0
          foreach prefix PREFIXES {
            if {[string first $prefix $name] == 0} {
              set inside 1
            }
          }
          if {!$inside} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }]
  }
  set budgets 0
  foreach path $sdc_files {
    set handle [open $path]
    set text [read $handle]
    close $handle
    incr budgets [regsub -all -line {^source /opt/signoff/sdc.tcl$} $text "&\ntop_registers_only" text]
    set copy [file join $::env(FLAT_WORK) [file tail $path]]
    set handle [open $copy w]
    puts $handle $text
    close $handle
    read_sdc $copy
  }
  if {!$budgets} {
    puts "flat timing: no SDC of mode $mode sources the port budget procedures"
    finish error FAIL
  }
  if {$with_parasitics} {
    read_parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.} $annotation \
        -> listed unannotated_pins partial]} {
      puts "flat timing: no parasitic annotation report"
      finish error FAIL
    }

    # An output that drives no other pin, such as a clock tree's dummy load or an unused memory read bit, has no
    # wire to annotate and no load, so it is counted apart. Every other driver must be annotated.
    set unannotated $partial
    set floating 0
    set names [string trim $unannotated_pins]
    if {[llength $names] != $listed} {
      puts "flat timing: [llength $names] unannotated drivers listed, $listed counted"
      finish error FAIL
    }
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        puts "flat timing: unannotated driver $name not found"
        finish error FAIL
      }
      set net [$pin net]
      if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net]] > 1
          || [llength [get_ports -quiet -of_objects $net]])} {
        incr unannotated
        puts "flat timing: $name has no parasitics"
      } else {
        incr floating
        puts "flat timing: $name drives no other pin"
      }
    }
    puts "flat timing: $listed unannotated and $partial partly annotated drivers, of which $floating drive no other pin"
  }
} message]} {
  puts "flat timing: $message"
  finish error FAIL
}

report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "flat timing %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; %d tile instances%s" \
  $mode $corner $setup $setup_total $hold $hold_total [llength $tiles] \
  [expr {$with_parasitics ? "" : ", no parasitics, ideal clocks"}]]

# A driver with a net that neither SPEF annotates is timed without its wire, which reads hold too well.
set figure [format "setup=%.1fps,hold=%.1fps" $setup $hold]
if {!$with_parasitics} {
  finish $figure,no_parasitics FAIL
}
puts "flat timing $mode $corner: $unannotated drivers with a net unannotated or partly annotated, $floating driving no other pin"
finish $figure,unannotated=$unannotated [expr {$setup >= 0 && $hold >= 0 && $unannotated == 0 ? "PASS" : "FAIL"}]
