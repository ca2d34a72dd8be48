# Cells stay black boxes, and hierarchy names join with a slash as in the
# database.
yosys -import
foreach lib $::env(ECO_LIBERTY) {
  read_liberty -lib $lib
}
read_verilog $::env(ECO_NETLIST)
hierarchy -top saury_qkd
setattr -mod -unset keep_hierarchy
setattr -unset keep_hierarchy
flatten -separator /
hierarchy -top saury_qkd
splitnets -ports
write_verilog -noattr -noexpr $::env(ECO_FLAT)
