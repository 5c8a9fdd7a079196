# Hand-off views of isic: the abstract, one corner's timing model and parasitics, or one mode's constraints
source [file join [file dirname [info script]] settings.tcl]

set view [setting_from_env ISIC_VIEW slow]
set view_dir $build_dir/views
file mkdir $view_dir

# The layout stages free the test pins for hold repair, and the views must hold them as sign-off does.
unset -nocomplain ::env(ISIC_TEST_PINS_FREE)

# Kit
# The ECO build takes its cell Liberty, extraction rules and layer RC from the updated copy of the kit, which
# keeps the installed file names. The defaults are the installed kit. The memories' Liberty always comes from
# the installed kit, because the update does not touch them.
set view_lib_dir [file normalize [setting_from_env ISIC_KIT_LIB_DIR $lib_dir]]
set extraction_rules [file normalize [setting_from_env ISIC_KIT_RC_RULES $platform_dir/rcx_patterns.rules]]
set layer_rc [file normalize [setting_from_env ISIC_KIT_LAYER_RC $platform_dir/setRC.tcl]]
proc kit_library {path} {
  if {[file rootname [file tail $path]] in $::macro_masters} {
    return $path
  }
  file join $::view_lib_dir [file tail $path]
}
set slow_libs [lmap lib $slow_libs { kit_library $lib }]
set fast_libs [lmap lib $fast_libs { kit_library $lib }]
puts "views: cell Liberty from $view_lib_dir, extraction rules $extraction_rules, layer RC $layer_rc"

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Abstract
if {$view eq "abstract"} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/isic.lef
  exit
}

# Typical libraries
set typical_libs {}
foreach vt {LVT RVT SLVT} {
  lappend typical_libs $view_lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  lappend typical_libs $view_lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  lappend typical_libs $view_lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  lappend typical_libs $view_lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  lappend typical_libs $view_lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  lappend typical_libs $lib_dir/$macro.lib
}
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]

# Reason comments of the exceptions
# write_sdc drops every comment, so each exception of the written file takes the comment that stands above the
# matching command in the mode's own files. An exception without one stops the run.
set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
  set_disable_timing set_clock_groups set_timing_derate}
set valued_flags {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -group}

# The words of one command, each object query flattened to its names, parsed without running anything
set parser [interp create -safe]
$parser eval { proc unknown {args} { return [list $args] } }
proc command_words {text} {
  lmap word [lindex [$::parser eval $text] 0] {
    set query [lindex $word 0]
    if {[llength $word] == 1 && [string match get_* [lindex $query 0]]} {
      lsearch -all -inline -not [concat {*}[lrange $query 1 end]] -*
    } elseif {[llength $word] == 1 && [string match all_* [lindex $query 0]]} {
      list *
    } else {
      set word
    }
  }
}

# {name flags valued positional} of one command
proc command_key {text} {
  set words [command_words $text]
  set flags {}
  set valued {}
  set positional {}
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $::valued_flags} {
      incr index
      dict lappend valued $word {*}[lindex $words $index]
    } elseif {[regexp {^-[a-z]} $word]} {
      lappend flags $word
    } else {
      lappend positional {*}$word
    }
  }
  list [lindex $words 0] [lsort $flags] $valued $positional
}

# Every written name must match a name or pattern of the source, numbers by value.
proc names_match {written source} {
  foreach name $written {
    set found 0
    foreach pattern $source {
      if {[string is double -strict $name] && [string is double -strict $pattern]} {
        set found [expr {$name == $pattern}]
      } else {
        set found [string match $pattern $name]
      }
      if {$found} break
    }
    if {!$found} { return 0 }
  }
  return 1
}

proc keys_match {written source} {
  lassign $written name flags valued positional
  lassign $source source_name source_flags source_valued source_positional
  if {$name ne $source_name || $flags ne $source_flags || [lsort [dict keys $valued]] ne [lsort [dict keys $source_valued]]} {
    return 0
  }
  dict for {flag names} $valued {
    if {![names_match $names [dict get $source_valued $flag]]} { return 0 }
  }
  names_match $positional $source_positional
}

# {key comment} of each exception in the source files. A command takes the comment lines right above it, or
# else those of the command before it in the same paragraph.
proc source_exceptions {paths} {
  set found {}
  foreach path $paths {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set pending {}
    set last {}
    foreach line $lines {
      set line [string trim $line]
      if {$line eq ""} {
        set pending {}
        set last {}
      } elseif {[string index $line 0] eq "#"} {
        lappend pending $line
      } else {
        set comment [expr {[llength $pending] ? $pending : $last}]
        set pending {}
        set last $comment
        if {[lindex [split $line] 0] in $::exception_commands} {
          lappend found [list [command_key $line] $comment]
        }
      }
    }
  }
  return $found
}

# Stand-alone constraints of one mode
# The top has no copy of the port-budget helper, so the mode's constraints are read with it, after the SPEF of
# both sign-off corners, and written out with every delay and reference pin resolved.
if {[regexp {^sdc_(func|shift)$} $view -> mode]} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build_dir/final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $view_dir/isic_$corner.spef
  }

  set ::clock_tree_built 1
  set mode_sdc $root_dir/constraints/isic_$mode.sdc
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  set written $view_dir/isic_$mode.written.sdc
  write_sdc $written

  # Comments back on the exceptions
  set exceptions [source_exceptions [list $mode_sdc $root_dir/constraints/isic_common.sdc]]
  set file [open $written]
  set lines [split [read $file] \n]
  close $file
  set text {}
  lappend text "# isic, $mode mode: stand-alone constraints of the final layout, written by flow/views.tcl"
  lappend text "# Port delays count from the mean clock arrival, given as the register clock pin nearest it at the slow and"
  lappend text "# fast corners. Every input keeps the sign-off driving cell, which the timing models leave out."
  # Each memory library is read once for each corner, so write_sdc repeats its derates. Repeats are dropped.
  set printed {}
  set seen [dict create]
  set command {}
  foreach line $lines {
    append command $line
    if {[string index $line end] eq "\\"} {
      append command \n
      continue
    }
    if {[string index $command 0] ne "#" && [dict exists $seen $command]} {
      set command {}
      continue
    }
    dict set seen $command 1
    set name [lindex [split [string trim $command]] 0]

    # With several corners loaded, write_sdc names the slow corner's library in set_driving_cell, which would bind
    # the driver to that corner. Without the library the cell is found in whatever corner is loaded.
    if {$name eq "set_driving_cell"} {
      regsub {\s-library\s+\S+} $command {} command
    }
    if {$name in $exception_commands} {
      set key [command_key [string map [list \\\n " "] $command]]
      set reason {}
      foreach exception $exceptions {
        if {[keys_match $key [lindex $exception 0]]} {
          set reason [lindex $exception 1]
          break
        }
      }
      # Only the derates on the whole design go without a reason.
      if {![llength $reason] && !($name eq "set_timing_derate" && [llength [lindex $key 3]] == 1)} {
        puts "Error: no reason found in the constraints for: $command"
        exit 1
      }
      if {[llength $reason] && $reason ni $printed} {
        lappend text {*}$reason
        lappend printed $reason
      }
    }
    lappend text $command
    set command {}
  }
  set file [open $view_dir/isic_$mode.sdc w]
  puts -nonewline $file [join $text \n]
  close $file
  file delete $written
  exit
}

# Libraries of this corner alone
# Each corner is written in a session of its own. With several corners loaded, the fast model took the slow
# corner's clock-to-output, which hides hold misses at the level above.
if {![dict exists $corner_libs $view]} {
  puts "Error: unknown view $view"
  exit 1
}
foreach lib [dict get $corner_libs $view] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# Constraints
# The model is made from copies of the functional constraints without set_driving_cell, because the level above
# drives these pins with its own cells and a driver here would be folded into the model's input arcs.
set sdc_dir $build_dir/view_constraints/$view
file mkdir $sdc_dir
foreach name {isic_func.sdc isic_common.sdc} {
  set source [open $root_dir/constraints/$name]
  set copy [open $sdc_dir/$name w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
read_sdc $sdc_dir/isic_func.sdc
set_propagated_clock [all_clocks]
source $layer_rc

# Parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/isic_$view.spef
read_spef $view_dir/isic_$view.spef

# Timing model
write_timing_model -library_name isic_$view -cell_name isic $view_dir/isic_$view.lib
report_checks -path_delay min_max -digits 1 > $report_dir/views_$view.txt
