# =============================================================================
# probe.py
# Toggle probe and net table for the final netlist
# =============================================================================

import argparse
import re
import sys


# Stage registers that hold a beat, by unit. A unit's cycle carries a beat
# when any of its registers below is set after the clock edge.
BEAT_REGISTERS = {
    "u_re_input":       [r"u_re_input/s[12]_beat\$"],
    "u_gold_gen":       [r"u_re_input/s[12]_beat\$", r"u_pilot_ls/s3_beat\$"],
    "u_pilot_ls":       [r"u_pilot_ls/s[34]_beat\$"],
    "u_dmrs_buffer":    [r"u_pilot_ls/s4_beat_dmrs\$", r"u_dmrs_buffer/s5_beat\$"],
    "u_pilot_window":   [r"u_pilot_window/stage_beat\[\d+\]\$"],
    "u_wiener_interp":  [r"u_wiener_interp/stage_beat\[\d+\]\$"],
    "u_rotator":        [r"u_rotator/stage_beat\[\d+\]\$", r"u_rotator/phase_beat\[\d+\]\$",
                         r"u_rotator/m_axis_est_tvalid\$"],
    "u_trs_correlator": [r"u_pilot_ls/s4_beat_trs\$", r"u_trs_correlator/(product|sum|corr)_valid\$"],
    "u_track_loop":     [r"u_track_loop/stage\d_valid\$"],
}

# Units without stage registers of their own take any unit's beat
ANY_BEAT = "any"


# Sampled one picosecond after every clock edge, when the netlist has settled
# in zero delay. The sampler runs on delays alone, at the edge times of the
# benches' clocks, and checks each clock's level: an event control on the
# clocks followed by a delay made Verilator 5.046 misorder the design, and
# the bench then saw every estimate after beat 398 carry the next beat's
# TUSER. The stream is read after the falling edge, where it holds what the
# next rising edge takes.
HARNESS_HEAD = """module power_harness;

  `BENCH bench ();

  import "DPI-C" function void power_sample(input real time_ns, input bit clock_high,
                                            input bit [{nets}-1:0] nets, input int net_count,
                                            input bit [{units}-1:0] beats, input int unit_count,
                                            input bit re_beat, input int re_symbol, input bit est_beat);
  import "DPI-C" function void power_finish(input real time_ns);

  // Clock edges of both benches, in picoseconds
  localparam longint APB_FIRST_PS = 3217;
  localparam longint APB_HALF_PS  = 5000;

  bit [{nets}-1:0]  nets;
  bit [{units}-1:0] beats;

  initial begin : sampler
    real    period_ns;
    longint period_ps;
    longint low_ps;
    longint next_dsp;
    longint next_apb;
    longint now_ps;
    bit     dsp_level;
    bit     apb_level;
    bit     dsp_edge;
    bit     apb_edge;

    // The run's dsp_clk period, which both benches take from the same plusarg
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "power harness: no dsp_clk period given (+period_ns)");
    end
    period_ps = longint'(period_ns * 1000.0);
    if (period_ps <= 1) begin
      $fatal(1, "power harness: dsp_clk period %0d ps is not usable", period_ps);
    end
    low_ps    = period_ps - period_ps / 2;
    next_dsp  = low_ps;
    next_apb  = APB_FIRST_PS;
    dsp_level = 1'b1;
    apb_level = 1'b1;
    now_ps    = 0;
    forever begin
      dsp_edge = next_dsp <= next_apb;
      apb_edge = next_apb <= next_dsp;
      #(real'((dsp_edge ? next_dsp : next_apb) + 1 - now_ps) / 1000.0);
      now_ps = (dsp_edge ? next_dsp : next_apb) + 1;
      if ((dsp_edge && bench.dut.dsp_clk != dsp_level) || (apb_edge && bench.dut.apb_clk != apb_level)) begin
        $fatal(1, "power harness: clock edges out of step at %0d ps", now_ps);
      end
      sample();
      if (dsp_edge) begin
        next_dsp += dsp_level ? period_ps / 2 : low_ps;
        dsp_level = !dsp_level;
      end
      if (apb_edge) begin
        next_apb += APB_HALF_PS;
        apb_level = !apb_level;
      end
    end
  end

  task automatic sample();
"""

HARNESS_TAIL = """    power_sample($realtime, bench.dut.dsp_clk, nets, {nets}, beats, {units},
                 bench.dut.s_axis_re_tvalid & bench.dut.s_axis_re_tready,
                 int'(bench.dut.s_axis_re_tuser[14:11]), bench.dut.m_axis_est_tvalid);
  endtask

  final power_finish($realtime);

endmodule
"""


def escaped(name, port_bits):
    """A net name as Verilog source refers to it: a port bit, a plain or an escaped wire."""
    if name in port_bits or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def read_pins(path):
    directions = {}
    for line in open(path):
        words = line.split()
        split = words.index("out")
        directions[words[0]] = (set(words[2:split]), set(words[split + 1:]))
    # Macro pins, from the kit's macro views
    for macro in ("fakeram_256x64", "fakeram_256x128"):
        directions[macro] = ({"addr_in", "we_in", "wd_in", "clk", "ce_in"}, {"rd_out"})
    return directions


def parse_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = []
    nets = []
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        declaration = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*$", statement)
        if declaration:
            kind, _, high, low, name = declaration.groups()
            name = name.lstrip("\\")
            if high is not None:
                bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            else:
                bits = [name]
            nets += bits
            if kind != "wire":
                ports += [(kind, bit) for bit in bits]
            continue
        instance = re.match(r"(\S+)\s+\\?(\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            sys.exit("probe: unparsed statement: " + statement[:120])
        cell, name, connections = instance.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
            value = value.strip()
            if value.startswith("{"):
                parts = [part.strip() for part in value[1:-1].split(",")]
            else:
                parts = [value]
            pins[pin] = [part.lstrip("\\").strip() for part in parts]
        instances.append((cell, name, pins))
    return ports, nets, instances


def unit_of(name):
    match = re.match(r"(u_[a-z0-9_]+)/", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--probe", required=True, help="SystemVerilog harness around the bench")
    parser.add_argument("--table", required=True, help="net table: index, name, driver, cell, unit")
    parser.add_argument("--units", required=True, help="unit number of each net, -1 for any unit")
    options = parser.parse_args()

    directions = read_pins(options.pins)
    ports, nets, instances = parse_netlist(options.netlist)
    index = {net: position for position, net in enumerate(nets)}
    port_bits = {bit for _, bit in ports}

    # Drivers
    driver = {}
    for kind, bit in ports:
        if kind == "input":
            driver[bit] = ("port", "port")
    for cell, name, pins in instances:
        if cell not in directions:
            sys.exit(f"probe: no pin directions for {cell}")
        inputs, outputs = directions[cell]
        for pin, bits in pins.items():
            if pin not in inputs and pin not in outputs:
                sys.exit(f"probe: {cell} has no pin {pin}")
            for bit in bits:
                if bit not in index:
                    sys.exit(f"probe: {name}.{pin} connects to undeclared net {bit}")
                if pin in outputs:
                    driver[bit] = (name, cell)
    undriven = [net for net in nets if net not in driver]

    # Beat registers and their inverted outputs
    units = list(BEAT_REGISTERS)
    beat_terms = {unit: [] for unit in units}
    for cell, name, pins in instances:
        for unit, patterns in BEAT_REGISTERS.items():
            if any(re.match(pattern, name) for pattern in patterns):
                if "QN" not in pins:
                    sys.exit(f"probe: beat register {name} has no QN pin")
                beat_terms[unit].append("~bench.dut." + escaped(pins["QN"][0], port_bits))
    for unit in units:
        if not beat_terms[unit]:
            sys.exit(f"probe: no beat register found for {unit}")

    # Net table
    with open(options.table, "w") as handle, open(options.units, "w") as numbers:
        handle.write("index\tnet\tdriver\tcell\tunit\n")
        for position, net in enumerate(nets):
            name, cell = driver.get(net, ("none", "none"))
            unit = unit_of(name) or unit_of(net)
            if unit not in BEAT_REGISTERS:
                unit = ANY_BEAT
            handle.write(f"{position}\t{net}\t{name}\t{cell}\t{unit}\n")
            numbers.write(f"{position} {units.index(unit) if unit in units else -1}\n")

    # Harness around the bench (BENCH defined at compile time): every net in table order, one beat flag a unit
    net_count = len(nets)
    unit_count = len(units)
    with open(options.probe, "w") as handle:
        handle.write("// Generated by scripts/power/probe.py from the final netlist\n")
        handle.write(f"// Units, bit 0 first: {' '.join(units)}\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write(HARNESS_HEAD.format(nets=net_count, units=unit_count))
        flags = ["      |{" + ", ".join(beat_terms[unit]) + "}" for unit in reversed(units)]
        handle.write("    beats = {\n" + ",\n".join(flags) + "\n    };\n")
        handle.write("    nets = {\n")
        handle.write(",\n".join("      bench.dut." + escaped(net, port_bits) for net in reversed(nets)))
        handle.write("\n    };\n")
        handle.write(HARNESS_TAIL.format(nets=net_count, units=unit_count))

    print(f"probe: {net_count} nets, {len(instances)} instances, {len(undriven)} undriven nets")
    for unit in units:
        print(f"probe: {unit} beat registers {len(beat_terms[unit])}")


if __name__ == "__main__":
    main()
