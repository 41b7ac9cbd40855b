# Pyramid scaler sign-off, ECO 1 (STATUS bit 1, reference framing error)

# Specification limits, locked, the same as release 1.2's
include = "signoff/pyramid_scaler.limits.toml"

# The patched RTL and bench, in the copy that make eco1-source writes
design = "eco/eco1_design.json"

# The block has close to 70,000 cells and ten macros, so every tool gets twice its time
patience = 2

# Netlist of the patched RTL from the frozen synthesis settings, and the ECO's layout
[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# Functional mode at 943 ps, with scan_en held low
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

# Scan shift at 5 ns, with scan_en held high
[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# The kit's SRAMs have one typical Liberty view, which stands for every role
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = "tb/models/fakeregfile_128x64.sv"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = "tb/models/fakeregfile_64x64.sv"

# Scan flops are swapped in after the floorplan and stitched after global placement, and the
# ECO stitches its new registers into the chains, so the RTL has only the ports, with the
# outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted by the layout flow"

# Statistics words carry at most 55 bits of record, so bits 55 to 63 are 0 in every record
# type, as the interface specification's record tables give them
[[allow]]
what = "constant_output"
names = ["stat_tdata[55]", "stat_tdata[56]", "stat_tdata[57]", "stat_tdata[58]", "stat_tdata[59]", "stat_tdata[60]", "stat_tdata[61]", "stat_tdata[62]", "stat_tdata[63]"]
reason = "bits 55 to 63 of a statistics word are 0 in every record type"

# The layout starts from release 1.2's final database as make builds it. The ECO stage removes
# the two cells of rb_word_q[1]'s old cone that drive nothing once the new cone is in, and hangs
# its three new registers on leaves of the clock tree.
[frozen]
start = "build/pyramid_scaler/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["_082034_", "_082035_", "*framing*"]
reason = "the old cone cells of rb_word_q[1] drive nothing after the change and are removed; the new registers framing_error, framing_q and fetched_framing_q are new sinks of the clock tree"

# Bounds on the change, set from the patched RTL's synthesized cones before the ECO stage ran:
# 86 cone cells and 3 registers, one input buffer for ref_tlast, and room for 10 repair cells
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 250

# Committed abstract and timing views of the ECO, against those that make eco1-views writes
[[rebuilt]]
committed = "views/eco1/pyramid_scaler.lef"
built = "build/eco1/views/pyramid_scaler.lef"

[[rebuilt]]
committed = "views/eco1/pyramid_scaler_ss.lib"
built = "build/eco1/views/pyramid_scaler_ss.lib"

[[rebuilt]]
committed = "views/eco1/pyramid_scaler_tt.lib"
built = "build/eco1/views/pyramid_scaler_tt.lib"

[[rebuilt]]
committed = "views/eco1/pyramid_scaler_ff.lib"
built = "build/eco1/views/pyramid_scaler_ff.lib"

# Static drop is judged, as for release 1.2, with the bump pads that chip integration lands on the block's M9 straps
# (the specification, Power). Each pad is a run of points along every strap of its rail under it.
[power]
# Feed points, the same as release 1.2's, which make feed-points writes into its configuration
sources.VDD = [
  ["M9", 17.660, 17.800], ["M9", 17.660, 19.800], ["M9", 17.660, 21.800], ["M9", 17.660, 23.800], ["M9", 17.660, 25.800], ["M9", 17.660, 27.800], ["M9", 17.660, 29.800], ["M9", 17.660, 31.800], ["M9", 12.260, 17.800], ["M9", 12.260, 19.800], ["M9", 12.260, 21.800], ["M9", 12.260, 23.800], ["M9", 12.260, 25.800], ["M9", 12.260, 27.800], ["M9", 12.260, 29.800], ["M9", 12.260, 31.800], ["M9", 6.860, 17.800], ["M9", 6.860, 19.800], ["M9", 6.860, 21.800], ["M9", 6.860, 23.800], ["M9", 6.860, 25.800], ["M9", 6.860, 27.800], ["M9", 6.860, 29.800], ["M9", 6.860, 31.800],
  ["M9", 66.260, 17.800], ["M9", 66.260, 19.800], ["M9", 66.260, 21.800], ["M9", 66.260, 23.800], ["M9", 66.260, 25.800], ["M9", 66.260, 27.800], ["M9", 66.260, 29.800], ["M9", 66.260, 31.800], ["M9", 60.860, 17.800], ["M9", 60.860, 19.800], ["M9", 60.860, 21.800], ["M9", 60.860, 23.800], ["M9", 60.860, 25.800], ["M9", 60.860, 27.800], ["M9", 60.860, 29.800], ["M9", 60.860, 31.800], ["M9", 55.460, 17.800], ["M9", 55.460, 19.800], ["M9", 55.460, 21.800], ["M9", 55.460, 23.800], ["M9", 55.460, 25.800], ["M9", 55.460, 27.800], ["M9", 55.460, 29.800], ["M9", 55.460, 31.800],
  ["M9", 114.860, 17.800], ["M9", 114.860, 19.800], ["M9", 114.860, 21.800], ["M9", 114.860, 23.800], ["M9", 114.860, 25.800], ["M9", 114.860, 27.800], ["M9", 114.860, 29.800], ["M9", 114.860, 31.800], ["M9", 109.460, 17.800], ["M9", 109.460, 19.800], ["M9", 109.460, 21.800], ["M9", 109.460, 23.800], ["M9", 109.460, 25.800], ["M9", 109.460, 27.800], ["M9", 109.460, 29.800], ["M9", 109.460, 31.800],
  ["M9", 168.860, 17.800], ["M9", 168.860, 19.800], ["M9", 168.860, 21.800], ["M9", 168.860, 23.800], ["M9", 168.860, 25.800], ["M9", 168.860, 27.800], ["M9", 168.860, 29.800], ["M9", 168.860, 31.800], ["M9", 163.460, 17.800], ["M9", 163.460, 19.800], ["M9", 163.460, 21.800], ["M9", 163.460, 23.800], ["M9", 163.460, 25.800], ["M9", 163.460, 27.800], ["M9", 163.460, 29.800], ["M9", 163.460, 31.800], ["M9", 158.060, 17.800], ["M9", 158.060, 19.800], ["M9", 158.060, 21.800], ["M9", 158.060, 23.800], ["M9", 158.060, 25.800], ["M9", 158.060, 27.800], ["M9", 158.060, 29.800], ["M9", 158.060, 31.800],
  ["M9", 44.660, 67.800], ["M9", 44.660, 69.800], ["M9", 44.660, 71.800], ["M9", 44.660, 73.800], ["M9", 44.660, 75.800], ["M9", 44.660, 77.800], ["M9", 44.660, 79.800], ["M9", 44.660, 81.800], ["M9", 39.260, 67.800], ["M9", 39.260, 69.800], ["M9", 39.260, 71.800], ["M9", 39.260, 73.800], ["M9", 39.260, 75.800], ["M9", 39.260, 77.800], ["M9", 39.260, 79.800], ["M9", 39.260, 81.800], ["M9", 33.860, 67.800], ["M9", 33.860, 69.800], ["M9", 33.860, 71.800], ["M9", 33.860, 73.800], ["M9", 33.860, 75.800], ["M9", 33.860, 77.800], ["M9", 33.860, 79.800], ["M9", 33.860, 81.800],
  ["M9", 93.260, 67.800], ["M9", 93.260, 69.800], ["M9", 93.260, 71.800], ["M9", 93.260, 73.800], ["M9", 93.260, 75.800], ["M9", 93.260, 77.800], ["M9", 93.260, 79.800], ["M9", 93.260, 81.800], ["M9", 87.860, 67.800], ["M9", 87.860, 69.800], ["M9", 87.860, 71.800], ["M9", 87.860, 73.800], ["M9", 87.860, 75.800], ["M9", 87.860, 77.800], ["M9", 87.860, 79.800], ["M9", 87.860, 81.800], ["M9", 82.460, 67.800], ["M9", 82.460, 69.800], ["M9", 82.460, 71.800], ["M9", 82.460, 73.800], ["M9", 82.460, 75.800], ["M9", 82.460, 77.800], ["M9", 82.460, 79.800], ["M9", 82.460, 81.800],
  ["M9", 141.860, 67.800], ["M9", 141.860, 69.800], ["M9", 141.860, 71.800], ["M9", 141.860, 73.800], ["M9", 141.860, 75.800], ["M9", 141.860, 77.800], ["M9", 141.860, 79.800], ["M9", 141.860, 81.800], ["M9", 136.460, 67.800], ["M9", 136.460, 69.800], ["M9", 136.460, 71.800], ["M9", 136.460, 73.800], ["M9", 136.460, 75.800], ["M9", 136.460, 77.800], ["M9", 136.460, 79.800], ["M9", 136.460, 81.800], ["M9", 131.060, 67.800], ["M9", 131.060, 69.800], ["M9", 131.060, 71.800], ["M9", 131.060, 73.800], ["M9", 131.060, 75.800], ["M9", 131.060, 77.800], ["M9", 131.060, 79.800], ["M9", 131.060, 81.800],
  ["M9", 190.460, 67.800], ["M9", 190.460, 69.800], ["M9", 190.460, 71.800], ["M9", 190.460, 73.800], ["M9", 190.460, 75.800], ["M9", 190.460, 77.800], ["M9", 190.460, 79.800], ["M9", 190.460, 81.800], ["M9", 185.060, 67.800], ["M9", 185.060, 69.800], ["M9", 185.060, 71.800], ["M9", 185.060, 73.800], ["M9", 185.060, 75.800], ["M9", 185.060, 77.800], ["M9", 185.060, 79.800], ["M9", 185.060, 81.800]
]
sources.VSS = [
  ["M9", 41.960, 17.800], ["M9", 41.960, 19.800], ["M9", 41.960, 21.800], ["M9", 41.960, 23.800], ["M9", 41.960, 25.800], ["M9", 41.960, 27.800], ["M9", 41.960, 29.800], ["M9", 41.960, 31.800], ["M9", 36.560, 17.800], ["M9", 36.560, 19.800], ["M9", 36.560, 21.800], ["M9", 36.560, 23.800], ["M9", 36.560, 25.800], ["M9", 36.560, 27.800], ["M9", 36.560, 29.800], ["M9", 36.560, 31.800], ["M9", 31.160, 17.800], ["M9", 31.160, 19.800], ["M9", 31.160, 21.800], ["M9", 31.160, 23.800], ["M9", 31.160, 25.800], ["M9", 31.160, 27.800], ["M9", 31.160, 29.800], ["M9", 31.160, 31.800],
  ["M9", 90.560, 17.800], ["M9", 90.560, 19.800], ["M9", 90.560, 21.800], ["M9", 90.560, 23.800], ["M9", 90.560, 25.800], ["M9", 90.560, 27.800], ["M9", 90.560, 29.800], ["M9", 90.560, 31.800], ["M9", 85.160, 17.800], ["M9", 85.160, 19.800], ["M9", 85.160, 21.800], ["M9", 85.160, 23.800], ["M9", 85.160, 25.800], ["M9", 85.160, 27.800], ["M9", 85.160, 29.800], ["M9", 85.160, 31.800],
  ["M9", 144.560, 17.800], ["M9", 144.560, 19.800], ["M9", 144.560, 21.800], ["M9", 144.560, 23.800], ["M9", 144.560, 25.800], ["M9", 144.560, 27.800], ["M9", 144.560, 29.800], ["M9", 144.560, 31.800], ["M9", 139.160, 17.800], ["M9", 139.160, 19.800], ["M9", 139.160, 21.800], ["M9", 139.160, 23.800], ["M9", 139.160, 25.800], ["M9", 139.160, 27.800], ["M9", 139.160, 29.800], ["M9", 139.160, 31.800], ["M9", 133.760, 17.800], ["M9", 133.760, 19.800], ["M9", 133.760, 21.800], ["M9", 133.760, 23.800], ["M9", 133.760, 25.800], ["M9", 133.760, 27.800], ["M9", 133.760, 29.800], ["M9", 133.760, 31.800],
  ["M9", 193.160, 17.800], ["M9", 193.160, 19.800], ["M9", 193.160, 21.800], ["M9", 193.160, 23.800], ["M9", 193.160, 25.800], ["M9", 193.160, 27.800], ["M9", 193.160, 29.800], ["M9", 193.160, 31.800], ["M9", 187.760, 17.800], ["M9", 187.760, 19.800], ["M9", 187.760, 21.800], ["M9", 187.760, 23.800], ["M9", 187.760, 25.800], ["M9", 187.760, 27.800], ["M9", 187.760, 29.800], ["M9", 187.760, 31.800], ["M9", 182.360, 17.800], ["M9", 182.360, 19.800], ["M9", 182.360, 21.800], ["M9", 182.360, 23.800], ["M9", 182.360, 25.800], ["M9", 182.360, 27.800], ["M9", 182.360, 29.800], ["M9", 182.360, 31.800],
  ["M9", 14.960, 67.800], ["M9", 14.960, 69.800], ["M9", 14.960, 71.800], ["M9", 14.960, 73.800], ["M9", 14.960, 75.800], ["M9", 14.960, 77.800], ["M9", 14.960, 79.800], ["M9", 14.960, 81.800], ["M9", 9.560, 67.800], ["M9", 9.560, 69.800], ["M9", 9.560, 71.800], ["M9", 9.560, 73.800], ["M9", 9.560, 75.800], ["M9", 9.560, 77.800], ["M9", 9.560, 79.800], ["M9", 9.560, 81.800],
  ["M9", 68.960, 67.800], ["M9", 68.960, 69.800], ["M9", 68.960, 71.800], ["M9", 68.960, 73.800], ["M9", 68.960, 75.800], ["M9", 68.960, 77.800], ["M9", 68.960, 79.800], ["M9", 68.960, 81.800], ["M9", 63.560, 67.800], ["M9", 63.560, 69.800], ["M9", 63.560, 71.800], ["M9", 63.560, 73.800], ["M9", 63.560, 75.800], ["M9", 63.560, 77.800], ["M9", 63.560, 79.800], ["M9", 63.560, 81.800], ["M9", 58.160, 67.800], ["M9", 58.160, 69.800], ["M9", 58.160, 71.800], ["M9", 58.160, 73.800], ["M9", 58.160, 75.800], ["M9", 58.160, 77.800], ["M9", 58.160, 79.800], ["M9", 58.160, 81.800],
  ["M9", 117.560, 67.800], ["M9", 117.560, 69.800], ["M9", 117.560, 71.800], ["M9", 117.560, 73.800], ["M9", 117.560, 75.800], ["M9", 117.560, 77.800], ["M9", 117.560, 79.800], ["M9", 117.560, 81.800], ["M9", 112.160, 67.800], ["M9", 112.160, 69.800], ["M9", 112.160, 71.800], ["M9", 112.160, 73.800], ["M9", 112.160, 75.800], ["M9", 112.160, 77.800], ["M9", 112.160, 79.800], ["M9", 112.160, 81.800], ["M9", 106.760, 67.800], ["M9", 106.760, 69.800], ["M9", 106.760, 71.800], ["M9", 106.760, 73.800], ["M9", 106.760, 75.800], ["M9", 106.760, 77.800], ["M9", 106.760, 79.800], ["M9", 106.760, 81.800],
  ["M9", 166.160, 67.800], ["M9", 166.160, 69.800], ["M9", 166.160, 71.800], ["M9", 166.160, 73.800], ["M9", 166.160, 75.800], ["M9", 166.160, 77.800], ["M9", 166.160, 79.800], ["M9", 166.160, 81.800], ["M9", 160.760, 67.800], ["M9", 160.760, 69.800], ["M9", 160.760, 71.800], ["M9", 160.760, 73.800], ["M9", 160.760, 75.800], ["M9", 160.760, 77.800], ["M9", 160.760, 79.800], ["M9", 160.760, 81.800], ["M9", 155.360, 67.800], ["M9", 155.360, 69.800], ["M9", 155.360, 71.800], ["M9", 155.360, 73.800], ["M9", 155.360, 75.800], ["M9", 155.360, 77.800], ["M9", 155.360, 79.800], ["M9", 155.360, 81.800]
]
# End of feed points
