set level $::env(HANDOFF_LEVEL)
read_db build/$level/6_final.odb

# taps and fill have no logic and no timing view, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

file mkdir build/handoff/$level
write_verilog -remove_cells $physical build/handoff/$level/$level.v
