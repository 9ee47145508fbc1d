# Drop the strip instances' parameters
# The strip is a hardened macro with one configuration, but the black box keeps the RTL's parameters on
# each instance, which the timer's netlist reader rejects. The RTL overrides none of them.
set dumped [tee -q -s result.string dump t:hazard_strip]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dumped] {
  setparam -unset $name t:hazard_strip
}
