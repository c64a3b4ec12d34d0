# Fill, final database and stream
source build/flow/platform.tcl
source flow/corners.tcl
set back_end [expr {[info exists ::env(BACK_END)] ? $::env(BACK_END) : "build/cts"}]

# Read the routed and repaired design
read_corners {ss}
read_db $back_end/5_3_eco.odb
set block [ord::get_db_block]

# Fill the rows
# Plain fill cells of every flavour in use are taken, since each flavour fills its own implant, and
# decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] == "CORE_SPACER" && [string match FILLER* $name]} {
      lappend fillers $name
    }
  }
}
puts "fill cells: $fillers"
filler_placement $fillers
check_placement -verbose
global_connect

# Write the final database, DEF and netlist
write_db $back_end/6_final.odb
write_def $back_end/6_final.def
write_verilog $back_end/6_final.v

# Extract the final wires
file delete -force $back_end/6_final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $back_end/6_final.spef
if {![file exists $back_end/6_final.spef]} {
  error "no parasitics extracted from $back_end/5_3_eco.odb"
}

# Write the technology file for the stream
# KLayout finds the LEF files relative to the DEF, so the technology file is written beside it.
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt --output $back_end/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $back_end

# Stream the GDS
# The cells stay instances of the platform's libraries. The memory macros have no layout in the
# platform, so they stay empty cells, as the flow allows for every fake macro.
set cell_gds {}
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if {[regexp {asap7sc7p5t_28_([A-Z]+)_1x_(\d+a)\.lef$} [file tail $lef] -> vt date]} {
    lappend cell_gds $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_${vt}_${date}.gds
  }
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=ostuni_lr -rd in_def=$back_end/6_final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$back_end/6_final.gds \
  -rd tech_file=$back_end/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "stream: $back_end/6_final.gds, [file size $back_end/6_final.gds] bytes"
