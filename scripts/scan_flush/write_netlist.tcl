# Gate-level netlist of one level's database, for the scan shift simulation

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_128x64.lef

read_db $::env(DATABASE)

# Physical-only cells have no function and no model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
