# ----------------------------------------------------------------------
# check_scan_shift.py  Scan shift simulation through every chain
# ----------------------------------------------------------------------
"""Usage: check_scan_shift.py --top lusk_tdu --chains 18 --out DIR
           --netlist build/lusk_tdu/final.v --netlist build/tdu_slice/final.v
           [--report LEVEL=FILE ...]
"""

import argparse
import glob
import os
import re
import subprocess
import sys

CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SRAM_MODELS = ["sim/fakeram_256x64.v", "sim/fakeram7_128x64.v"]
WINDOW = 256
CLOCK_PORTS = ["clk", "pclk"]


def item(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
    return 0 if ok else 1


def stop(text):
    item(False, "scan_shift/setup", text)
    print("CHECK FAIL: cannot run")
    sys.exit(1)


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+")


def net_list(text):
    """Nets of a connection, most significant first."""
    return TOKEN.findall(text)


CONSTANT = re.compile(r"\d+'[bhd]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, name, width)
        self.bits = {}           # port name: its nets
        self.instances = []      # (master, name, {pin: [nets]})
        self.assigns = []        # (left, right)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout"):
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                size = abs(int(width.group(1)) - int(width.group(2))) + 1 if width else 1
                for name in re.sub(r"\[\d+:\d+\]", "", " ".join(words[1:])).replace("reg", "").split(","):
                    module.ports.append((words[0], name.strip(), size))
                    if width:
                        low, high = sorted((int(width.group(1)), int(width.group(2))))
                        module.bits[name.strip()] = [f"{name.strip()}[{bit}]" for bit in range(low, high + 1)]
                    else:
                        module.bits[name.strip()] = [name.strip()]
            elif words[0] == "assign":
                left, right = statement[len("assign"):].split("=")
                lefts, rights = net_list(left), net_list(right)
                for bit, net in enumerate(lefts):
                    module.assigns.append((net, rights[bit] if len(rights) == len(lefts) else rights[0]))
            elif words[0] in ("wire", "reg", "supply0", "supply1"):
                continue
            else:
                head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
                if not head:
                    continue
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", head.group(3)):
                    pins[pin.group(1)] = net_list(pin.group(2))
                module.instances.append((head.group(1), head.group(2), pins))
        modules[module.name] = module
    return modules


# ----------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------

def output_pins(paths):
    """Output pins of each model in Verilog files."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule", text, re.S):
            names = outputs.setdefault(match.group(1), set())
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)",
                                           match.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
    return outputs


def drivers_of(module, outputs):
    """Every driver of each net: input ports, cell and block outputs, assigns."""
    drivers = {}
    for direction, name, _ in module.ports:
        if direction in ("input", "inout"):
            for net in module.bits[name]:
                drivers.setdefault(net, []).append(f"input port {name}")
    for master, name, pins in module.instances:
        for pin in sorted(outputs.get(master, ())):
            for net in pins.get(pin, []):
                if not CONSTANT.match(net):
                    drivers.setdefault(net, []).append(f"{name}/{pin}")
    for left, right in module.assigns:
        drivers.setdefault(left, []).append(f"assign from {right}")
    return drivers


def driver_faults(module, drivers):
    """Nets with more than one driver, output ports first."""
    port_nets = {net for direction, name, _ in module.ports if direction == "output" for net in module.bits[name]}
    faults = [net for net, found in drivers.items() if len(found) > 1]
    return sorted(faults, key=lambda net: (net not in port_nets, net)), port_nets


def report_drivers(module, drivers):
    faults, port_nets = driver_faults(module, drivers)
    ports = sum(1 for net in faults if net in port_nets)
    text = f"{len(faults)} of {len(drivers)} driven nets with more than one driver, {ports} of them output ports"
    shown = [f"{'port ' if net in port_nets else 'net '}{net} ({', '.join(drivers[net])})" for net in faults[:8]]
    if shown:
        text += ": " + "; ".join(shown) + (f"; {len(faults) - 8} more" if len(faults) > 8 else "")
    return item(not faults, f"drivers/{module.name}", text)


def end_drivers(drivers, index):
    """Fault text when a chain's scan_out bit has other than one driver."""
    found = drivers.get(f"scan_out[{index}]", [])
    if len(found) == 1:
        return None
    return f"scan_out[{index}] has {len(found)} drivers" + (f" ({', '.join(found)})" if found else "")


# ----------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------

def is_buffer(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def loads_of(module):
    loads = {}
    for master, name, pins in module.instances:
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                loads.setdefault(net, []).append((master, name, pin, bit, pins))
    for left, right in module.assigns:
        loads.setdefault(right, []).append(("assign", left, "A", 0, {"Y": [left]}))
    return loads


def enable_nets(loads):
    """scan_en and the nets of its buffer tree, non-inverting."""
    nets = {"scan_en"}
    pending = ["scan_en"]
    while pending:
        for master, name, pin, bit, pins in loads.get(pending.pop(), []):
            output = pins.get("Y", [None])[0]
            if (master == "assign" or (is_buffer(master) and not is_inverter(master) and pin == "A")) \
                    and output and output not in nets:
                nets.add(output)
                pending.append(output)
    return nets


def successors(loads, net, end_net, chains_below, enables, depth=0, inverted=0):
    """Next chain elements on a net: (kind, inverted, name, next net or length)."""
    found = []
    if net == end_net:
        found.append(("end", inverted, None, None))
    for master, name, pin, bit, pins in loads.get(net, []):
        # A scan port gate passes its data input while scan_en is high
        gate = master.startswith("AND2") and pin == "A" and pins.get("B", [None])[0] in enables
        if master.startswith("SDFH") and pin == "SI":
            found.append(("flop", inverted, name, pins.get("QN", [None])[0]))
        elif master in chains_below and pin == "scan_in":
            found.append(("block", inverted, f"{name}/{bit}", (master, bit, pins)))
        elif (master == "assign" or (is_buffer(master) and pin == "A") or gate) and depth < 64:
            output = pins.get("Y", [None])[0]
            flip = 1 if is_inverter(master) else 0
            if output:
                found += successors(loads, output, end_net, chains_below, enables, depth + 1, inverted ^ flip)
    return found


def trace(module, count, chains_below):
    """Length, inversion and flop names of each chain, or the fault."""
    loads = loads_of(module)
    enables = enable_nets(loads)
    result = []
    for chain in range(count):
        net = f"scan_in[{chain}]"
        end_net = f"scan_out[{chain}]"
        length, inverted, flops, seen, fault = 0, 0, [], set(), None
        while True:
            steps = successors(loads, net, end_net, chains_below, enables)
            ends = [step for step in steps if step[0] == "end"]
            onward = [step for step in steps if step[0] != "end"]
            if ends and not onward:
                inverted ^= ends[0][1]
                break
            if len(onward) != 1:
                fault = f"{len(onward)} successors on net {net} after {length} flops"
                break
            kind, flip, name, target = onward[0]
            if name in seen:
                fault = f"loop at {name}"
                break
            seen.add(name)
            inverted ^= flip
            if kind == "flop":
                length += 1
                inverted ^= 1
                flops.append(name)
                net = target
            else:
                master, bit, pins = target
                inner = chains_below[master][bit]
                if inner["fault"]:
                    fault = f"chain {bit} of {name} is broken"
                    break
                length += inner["length"]
                inverted ^= inner["inverted"]
                flops += [f"{name.split('/')[0]}/{flop}" for flop in inner["flops"]]
                net = pins["scan_out"][len(pins["scan_out"]) - 1 - bit]
            if net is None:
                fault = f"open output after {length} flops"
                break
        result.append({"length": length, "inverted": inverted, "flops": flops, "fault": fault})
    return result


def scan_flops(modules, name):
    total = 0
    for master, _, _ in modules[name].instances:
        if master.startswith("SDFH"):
            total += 1
        elif master in modules:
            total += scan_flops(modules, master)
    return total


def report_lengths(path):
    lengths = {}
    if path and os.path.exists(path):
        for line in open(path):
            match = re.match(r"chain (\d+).*-> (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def write_cell_models(masters, out):
    """Liberty functions through Yosys; clock gates, which it skips, here."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    tags = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master})
    libraries = []
    for tag in tags:
        for group in CELL_GROUPS:
            found = glob.glob(f"{platform}/asap7sc7p5t_{group}_{VT_TAGS[tag]}_SS_nldm_2*.lib*")
            if not found:
                stop(f"no {group} {VT_TAGS[tag]} Liberty in {platform}")
            libraries.append(sorted(found)[-1])
    models = os.path.join(out, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libraries)
    run = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        stop(f"yosys could not read the cell Liberty: {run.stderr.strip()[:300]}")
    with open(models, "a") as handle:
        for master in sorted(masters):
            if master.startswith("ICG"):
                handle.write(ICG_MODEL.format(name=master))
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", open(models).read(), re.M))
    return models, defined


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

def write_bench(module, chains, cycles, path):
    width = len(chains)
    lines = ["`timescale 1ns / 1ps", "", "module scan_tb;", ""]
    connections = []
    for direction, name, size in module.ports:
        vector = f"[{size - 1}:0] " if size > 1 else ""
        if direction == "output":
            lines.append(f"  wire  {vector}{name};")
        elif name in CLOCK_PORTS:
            lines.append(f"  logic {vector}{name} = 1;")
            lines.append(f"  always #5 {name} = ~{name};")
        elif name == "scan_en":
            lines.append(f"  logic {vector}{name} = 1;")
        else:
            lines.append(f"  logic {vector}{name} = 'x;")
        connections.append(f".{name}({name})")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["inverted"]) for chain in chains)
    lines += [
        "",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  int length [CHAINS] = '{{{lengths}}};",
        f"  bit invert [CHAINS] = '{{{inverts}}};",
        "  bit pattern [CHAINS][CYCLES];",
        "  int compared [CHAINS];",
        "  int wrong [CHAINS];",
        "  int ones [CHAINS];",
        "  int first_wrong [CHAINS];",
        "  int cycle = 0;",
        "",
        "  initial begin",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      first_wrong[k] = -1;",
        "      for (int c = 0; c < CYCLES; c++)",
        "        pattern[k][c] = 1'($urandom);",
        "    end",
        "  end",
        "",
        "  // Clocks start high, so cycle 0 drives the first bit. Bit c enters",
        "  // at the edge that ends cycle c and leaves length cycles later.",
        "  always @(posedge clk) cycle++;",
        "",
        "  always @(negedge clk) begin",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      if (length[k] > 0 && cycle >= length[k] && cycle < CYCLES) begin",
        "        compared[k]++;",
        "        ones[k] += pattern[k][cycle - length[k]];",
        "        if (scan_out[k] !== (pattern[k][cycle - length[k]] ^ invert[k])) begin",
        "          wrong[k]++;",
        "          if (first_wrong[k] < 0)",
        "            first_wrong[k] = cycle;",
        "        end",
        "      end",
        "      if (cycle < CYCLES)",
        "        scan_in[k] = pattern[k][cycle];",
        "    end",
        "    if (cycle == CYCLES) begin",
        "      for (int k = 0; k < CHAINS; k++)",
        '        $display("RESULT %0d %0d %0d %0d %0d", k, compared[k], ones[k], wrong[k], first_wrong[k]);',
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--report", action="append", default=[], help="LEVEL=scan_chains.txt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    modules = {}
    for path in args.netlist:
        if not os.path.exists(path):
            stop(f"no netlist {path}")
        modules.update(read_netlist(path))
        print(f"NOTE netlist {path}", flush=True)
    if args.top not in modules:
        stop(f"no module {args.top} in {args.netlist}")
    reports = dict(entry.split("=", 1) for entry in args.report)

    # Models: cells, SRAMs, blocks below
    masters = {inst[0] for module in modules.values() for inst in module.instances}
    models, defined = write_cell_models(masters, args.out)
    missing = sorted(master for master in masters if master not in defined and master not in modules
                     and not master.startswith("fakeram"))
    if missing:
        stop(f"no model for {missing[:5]}")
    outputs = output_pins([models] + SRAM_MODELS)
    for name, module in modules.items():
        outputs[name] = {port[1] for port in module.ports if port[0] == "output"}

    # One driver on every net and port of each level. A scan_out port
    # with a second driver still shifts in simulation while scan_en holds
    # its port gate open, so the drivers are counted from the netlist.
    failures = 0
    drivers = {}
    for name, module in modules.items():
        drivers[name] = drivers_of(module, outputs)
        failures += report_drivers(module, drivers[name])

    # Chains of each hardened block below, then of the level
    below = {}
    for name, module in modules.items():
        if name == args.top:
            continue
        ports = dict((port[1], port[2]) for port in module.ports)
        if "scan_in" in ports:
            below[name] = trace(module, ports["scan_in"], {})
    chains = trace(modules[args.top], args.chains, below)

    expected = report_lengths(reports.get(args.top))
    for name, block_chains in below.items():
        for index, chain in enumerate(block_chains):
            known = report_lengths(reports.get(name)).get(index)
            ending = end_drivers(drivers[name], index)
            ok = chain["fault"] is None and ending is None and (known is None or known == chain["length"])
            text = f"{chain['length']} flops in {name}, stitch report {known if known is not None else 'has no entry'}"
            text += "".join(f", {fault}" for fault in (chain["fault"], ending) if fault)
            failures += item(ok, f"trace/{name}/{index}", text)
    for index, chain in enumerate(chains):
        known = expected.get(index)
        text = f"{chain['length']} flops, {'inverting' if chain['inverted'] else 'non-inverting'}"
        text += f", stitch report {known if known is not None else 'has no entry'}"
        ending = end_drivers(drivers[args.top], index)
        ok = chain["fault"] is None and ending is None and (known is None or known == chain["length"])
        text += "".join(f", {fault}" for fault in (chain["fault"], ending) if fault)
        failures += item(ok, f"trace/{index}", text)
        if chain["fault"] and known is not None:
            # Shift anyway with the reported length, to show the fault in simulation
            chain["length"] = known
            chain["inverted"] = known % 2
        elif chain["fault"]:
            chain["length"] = 0

    traced = sum(len(chain["flops"]) for chain in chains)
    total = scan_flops(modules, args.top)
    unique = len({flop for chain in chains for flop in chain["flops"]})
    failures += item(total > 0 and unique == traced == total, "trace/cover",
                     f"{unique} of {total} scan flops on the chains")

    cycles = max(chain["length"] for chain in chains) + WINDOW
    bench = os.path.join(args.out, "scan_tb.sv")
    write_bench(modules[args.top], chains, cycles, bench)

    # Verilator, two-state: flops start random and every other input is
    # random, so a cut link or a flop that ignores scan_en shows as wrong bits.
    build = os.path.join(args.out, "verilator")
    compile_log = os.path.join(args.out, "verilator.log")
    with open(compile_log, "w") as log:
        status = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                 "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_tb",
                                 "-j", "2", "--build-jobs", "2", "-Mdir", build, "-o", "scan_sim",
                                 bench, models] + SRAM_MODELS + args.netlist,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        stop(f"verilator failed, log {compile_log}")
    run_log = os.path.join(args.out, "simulation.log")
    with open(run_log, "w") as log:
        try:
            subprocess.run([os.path.join(build, "scan_sim"), "+verilator+rand+reset+2",
                            f"+verilator+seed+{args.seed}"], stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            stop(f"simulation timed out, log {run_log}")
    results = {}
    for line in open(run_log):
        if line.startswith("RESULT"):
            chain, compared, ones, wrong, first = map(int, line.split()[1:])
            results[chain] = (compared, ones, wrong, first)

    for index, chain in enumerate(chains):
        if index not in results or chain["length"] == 0:
            failures += item(False, f"shift/{index}", "not simulated: no chain length")
            continue
        compared, ones, wrong, first = results[index]
        text = f"{compared} bits ({ones} ones) after {chain['length']} cycles, {wrong} wrong"
        if wrong:
            text += f", first at cycle {first}"
        failures += item(compared >= WINDOW and 0 < ones < compared and wrong == 0, f"shift/{index}", text)

    print(f"CHECK FAIL: {failures} items" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
