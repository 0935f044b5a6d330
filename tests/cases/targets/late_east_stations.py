import sys

# Two more vector stations between the west and the east station, in a copy of wvac.v given as the argument.
path = sys.argv[1]
text = open(path).read()

anchor = "  // The west station drives the west pair"
stations = ""
source = "west_vector"
for name in ("late", "later"):
    stations += f"""  wire {name}_vector_valid;
  wire [VECTOR_WIDTH-1:0] {name}_vector;

  wvac_spine_station #(
    .WIDTH       (VECTOR_WIDTH),
    .GROUP_WIDTH (75)
  ) u_{name}_vector_station (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  ({source}_valid),
    .in_data   ({source}),
    .out_valid ({name}_vector_valid),
    .out_data  ({name}_vector)
  );

"""
    source = f"{name}_vector"

east = "    .in_valid  (west_vector_valid),\n    .in_data   (west_vector),\n    .out_valid (east_vector_valid),"
late = "    .in_valid  (later_vector_valid),\n    .in_data   (later_vector),\n    .out_valid (east_vector_valid),"
if text.count(anchor) != 1 or text.count(east) != 1:
    sys.exit(f"{path} no longer has the lines that this script changes")
open(path, "w").write(text.replace(anchor, stations + anchor).replace(east, late))
