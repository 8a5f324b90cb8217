# ============================================================================
# common.tcl
# Library loading and stage save for the layout scripts
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

proc require_file {path} {
  if {![file exists $path]} {
    puts stderr "ERROR: missing input $path"
    exit 1
  }
}

proc load_libraries {} {
  global tech_lef cell_lef sram_lefs slow_lib sram_libs thread_count
  foreach path [concat [list $tech_lef $cell_lef $slow_lib] $sram_lefs $sram_libs] {
    require_file $path
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_liberty $slow_lib
  foreach lib $sram_libs {
    read_liberty $lib
  }
  set_thread_count $thread_count
}

# Cells barred from every step that adds or resizes cells
proc apply_dont_use {} {
  global dont_use_file
  require_file $dont_use_file
  set patterns {}
  set handle [open $dont_use_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend patterns {*}$line
    }
  }
  close $handle
  if {[llength $patterns] == 0} {
    puts stderr "ERROR: $dont_use_file lists no cells"
    exit 1
  }
  set_dont_use $patterns
  set ::dont_use_patterns $patterns
  puts "dont_use: [llength $patterns] patterns from $dont_use_file"
}

proc is_dont_use {master_name} {
  foreach pattern $::dont_use_patterns {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  puts stderr "ERROR: no site $name in the LEF files"
  exit 1
}

proc load_timing {} {
  global sdc_file platform_dir
  require_file $sdc_file
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

proc load_stage {stage} {
  global layout_dir
  require_file $layout_dir/$stage.odb
  load_libraries
  read_db $layout_dir/$stage.odb
  apply_dont_use
}

proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  puts "saved $layout_dir/$stage.odb and .def"
}
