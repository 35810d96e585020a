# Reading both levels as one design, for the scripts that time or analyse the hierarchy flat
# LIB_FILES, NETLISTS, DESIGN_TOP and SPEF_FILES come from the environment. SPEF_FILES pairs each
# file with its instances: a partition's file describes one copy and is read once for each
# instance, and "-" stands for the level itself.

proc read_levels_design {caller} {
  foreach path $::env(NETLISTS) {
    if {![file exists $path]} {
      error "$caller: no netlist $path"
    }
  }
  foreach {path instances} $::env(SPEF_FILES) {
    if {![file exists $path]} {
      error "$caller: no parasitics $path"
    }
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  foreach path $::env(NETLISTS) {
    read_verilog $path
  }
  link_design $::env(DESIGN_TOP)
  foreach {path instances} $::env(SPEF_FILES) {
    foreach instance $instances {
      if {$instance eq "-"} {
        read_spef $path
      } else {
        read_spef -path $instance $path
      }
    }
  }
}
