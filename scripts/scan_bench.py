#!/usr/bin/env python3
"""Write the scan shift testbench and its file list from a chain list."""

import argparse
import glob
import json
import os
import re
import sys

HALF_PERIOD_NS = 5
EXTRA_BITS = 16
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def cell_models(cells, folder):
    """Kit models for every threshold that the netlist uses. The kit ships them for RVT only,
    so the other thresholds get renamed copies without the shared primitives."""
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    originals = sorted(glob.glob(f"{kit}/asap7sc7p5t_*_RVT_TT_*.v")) + [f"{kit}/empty.v"]
    suffixes = sorted({cell.rsplit("_", 1)[-1] for cell in cells if "_ASAP7_75t_" in cell})
    files = list(originals)
    for suffix in suffixes:
        if suffix == "R":
            continue
        if suffix not in THRESHOLDS:
            raise SystemExit(f"scan bench: no models for cells ending in _{suffix}")
        copy = os.path.join(folder, f"cells_{THRESHOLDS[suffix]}.v")
        with open(copy, "w") as stream:
            for original in originals:
                with open(original) as source:
                    text = source.read()
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                stream.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
                stream.write("\n")
        files.append(os.path.abspath(copy))
    return files


def macro_models(cells, model_folder):
    files = []
    for cell in sorted(cells):
        if "_ASAP7_75t_" in cell:
            continue
        found = glob.glob(os.path.join(model_folder, cell + ".*v"))
        if not found:
            raise SystemExit(f"scan bench: no model of {cell} in {model_folder}")
        files.append(found[0])
    return files


def declaration(port):
    if port["msb"] is None:
        return ""
    return f"[{port['msb']}:{port['lsb']}] "


def bench(chains, ports, top):
    held = {"scan_en": "'1", "core_rst_n": "'1", "presetn": "'1"}
    clocks = ("core_clk", "pclk")
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["parity"]) for chain in chains)
    longest = max(chain["length"] for chain in chains)
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int EXTRA_BITS = {EXTRA_BITS};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit PARITY [CHAINS] = '{{{parities}}};",
        f"  localparam int WATCHDOG_NS = {(2 * longest + EXTRA_BITS + 100) * 2 * HALF_PERIOD_NS};",
        "",
        "  // Ports",
    ]
    for port in ports:
        name = port["name"]
        if port["direction"] != "input":
            lines.append(f"  wire {declaration(port)}{name};")
        elif name in clocks:
            lines.append(f"  logic {name} = 1'b0;")
        else:
            lines.append(f"  logic {declaration(port)}{name} = {held.get(name, chr(39) + '0')};")
    connections = ",\n".join(f"    .{port['name']}({port['name']})" for port in ports)
    lines += ["", f"  {top} dut (", connections, "  );", ""]
    lines += [f"  always #{HALF_PERIOD_NS} {clock} = ~{clock};" for clock in clocks]
    lines += ["", "  // Chain names", "  string CLOCK [CHAINS] = '{" +
              ", ".join(f'"{chain["clock"]}"' for chain in chains) + "};"]
    lines.append(SHIFT)
    return "\n".join(lines)


SHIFT = r"""
  // Shift patterns
  // Each stream opens with 0011 0101 and goes on with a 16-bit LFSR seeded by the chain, so no
  // chain of another length or another chain's stream can match it.
  bit stream [CHAINS][$];

  function automatic void make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [15:0] lfsr = 16'hACE1 ^ (16'(chain) << 4);
      for (int position = 0; position < LENGTH[chain] + EXTRA_BITS; position++) begin
        if (position < 8) begin
          stream[chain].push_back(8'b0011_0101 >> (7 - position));
        end else begin
          stream[chain].push_back(lfsr[0]);
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endfunction

  // Shift and compare
  // After rising edge k the last flop of a chain of n holds bit k - n of its stream, inverted once
  // for every inversion along the chain.
  int passed [CHAINS];
  int failed [CHAINS];
  int unknown [CHAINS];
  int last_edge;
  int position;
  logic expected;

  initial begin
    make_streams();
    last_edge = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
      last_edge = (2 * LENGTH[chain] + EXTRA_BITS > last_edge) ? 2 * LENGTH[chain] + EXTRA_BITS : last_edge;
    end

    for (int edge_count = 1; edge_count < last_edge; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = edge_count - LENGTH[chain];
        if (position >= 0 && position < stream[chain].size()) begin
          expected = stream[chain][position] ^ PARITY[chain];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            failed[chain]++;
          end else if (scan_out[chain] !== expected) begin
            failed[chain]++;
          end else begin
            passed[chain]++;
          end
          if (scan_out[chain] !== expected && failed[chain] <= 3) begin
            $display("chain %0d: bit %0d came out as %b after edge %0d, expected %b", chain, position,
                     scan_out[chain], edge_count, expected);
          end
        end
        scan_in[chain] = (edge_count < stream[chain].size()) ? stream[chain][edge_count] : 1'b0;
      end
    end

    // Summary
    begin
      int chains_passed;
      chains_passed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d (%s, %0d flops): %0d passed, %0d failed (%0d unknown)", chain, CLOCK[chain],
                 LENGTH[chain], passed[chain], failed[chain], unknown[chain]);
        if (failed[chain] == 0 && passed[chain] == LENGTH[chain] + EXTRA_BITS) chains_passed++;
      end
      $display("%0d passed, %0d failed", chains_passed, CHAINS - chains_passed);
      if (chains_passed == CHAINS) begin
        $display("SCAN PASS");
      end else begin
        $error("SCAN FAIL");
      end
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS * 1ns);
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain list written by the chain check")
    parser.add_argument("-o", "--output", required=True, help="folder for the bench, its file list and model copies")
    parser.add_argument("--netlist", help="simulate this netlist instead of the one the chains came from")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--models", default=os.path.join(root, "tb/models"), help="folder of the SRAM models")
    arguments = parser.parse_args()

    with open(arguments.chains) as stream:
        chains = json.load(stream)
    if chains["errors"]:
        raise SystemExit(f"scan bench: the chain check failed on {chains['netlist']}")
    os.makedirs(arguments.output, exist_ok=True)

    with open(os.path.join(arguments.output, "scan_tb.sv"), "w") as stream:
        stream.write(bench(chains["chains"], chains["ports"], chains["top"]))

    files = cell_models(chains["cells"], arguments.output)
    files += [os.path.abspath(path) for path in macro_models(chains["cells"], arguments.models)]
    files.append(os.path.abspath(arguments.netlist or chains["netlist"]))
    files.append(os.path.abspath(os.path.join(arguments.output, "scan_tb.sv")))
    with open(os.path.join(arguments.output, "scan.f"), "w") as stream:
        stream.write("\n".join(files) + "\n")
    print(f"scan bench: {len(chains['chains'])} chains, files in {arguments.output}/scan.f")
    return 0


if __name__ == "__main__":
    sys.exit(main())
