# ----------------------------------------------------------------------------
# trial.sdc : one unit synthesized alone, for the area trials
# ----------------------------------------------------------------------------
# The unit's clock port (clk, or core_clk where a unit names it so) at the
# function clock's period.  Inputs and outputs are left unconstrained: the
# trials compare area, and placed slack is judged at the level.
foreach port {clk core_clk} {
  if {[llength [get_ports -quiet $port]] > 0} {
    create_clock -name $port -period 8.333 [get_ports $port]
  }
}
