# Black boxes without parameters

# The partition is a hardened block with one view, so its instances carry no parameter values.
# The front end keeps the module's parameter, which synthesis would then write on every
# instance, and the back end's netlist reader takes none. Each black box is swapped for its port
# list alone, and its instances lose their parameters.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set stub $::env(OBJECTS_DIR)/${module}_ports
  select =$module
  write_verilog -blackboxes -noattr -selected $stub.v
  write_rtlil -selected $stub.rtlil
  select -clear

  set file [open $stub.rtlil]
  set names [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} [read $file]]
  close $file
  foreach {line name} $names {
    setparam -unset $name t:$module
  }
  delete =$module
  read_verilog -lib $stub.v
}
