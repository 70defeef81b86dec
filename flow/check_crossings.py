#!/usr/bin/env python3
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

domain_resets = {"clk_core": "rst_core_n", "clk_cfg": "rst_cfg_n"}
flop_types = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
unsupported_types = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2", "$memrd", "$memrd_v2",
                     "$memwr", "$memwr_v2", "$fsm", "$anyseq", "$anyconst"}
reset_ports = {"ARST", "ALOAD", "SET", "CLR"}
bitwise_types = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
clock_gate = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
failures = 0
passes = 0


def result(ok, name, detail):
    global failures, passes
    if ok:
        passes += 1
        print(f"pass  {name}: {detail}")
    else:
        failures += 1
        print(f"FAIL  {name}: {detail}")


def stop(detail):
    result(False, "read", detail)
    print(f"{passes} passed, {failures} failed")
    sys.exit(1)


def read_design(design, folder):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A/libs.ref"
    libraries = [f"{pdk}/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"]
    for macro in design.get("macros", []):
        found = sorted(glob.glob(f"{pdk}/sky130_sram_macros/lib/{macro}_*.lib"))
        if not found:
            stop(f"no liberty for {macro} under {pdk}")
        libraries.append(found[0])
    missing = [path for path in libraries[:1] + design["files"] if not os.path.exists(path)]
    if missing:
        stop(f"missing {', '.join(missing)}")
    includes = " ".join(f"-I {path}" for path in design.get("inc", []))
    netlist = f"{folder}/design.json"
    script = "".join(f"read_liberty -lib {path}\n" for path in libraries)
    script += (f"read_slang -D SYNTHESIS --no-implicit-memories --ignore-assertions {includes} "
               f"--top {design['top']} {' '.join(design['files'])}\n"
               f"hierarchy -check -top {design['top']}\n"
               "proc\nflatten\nopt_clean\n"
               f"write_json {netlist}\n")
    with open(f"{folder}/read.ys", "w") as handle:
        handle.write(script)
    run = subprocess.run(["yosys", "-q", "-l", f"{folder}/yosys.log", "-s", f"{folder}/read.ys"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        stop(f"yosys could not read the design, exit {run.returncode}")
    with open(netlist) as handle:
        netlist = json.load(handle)
    return netlist["modules"], netlist["modules"][design["top"]]


root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design_path = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else "design.json")
os.chdir(root)
with open(design_path) as handle:
    design = json.load(handle)
with tempfile.TemporaryDirectory() as folder:
    modules, top = read_design(design, folder)
cells = top["cells"]

drivers = {}
for name, port in top["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            drivers[bit] = ("port", name, None)
for name, cell in cells.items():
    if cell["type"] in unsupported_types:
        stop(f"{name} is a {cell['type']}, which the check does not trace")
    directions = cell.get("port_directions")
    if directions is None:
        stop(f"{name} ({cell['type']}) has no port directions")
    for port, bits in cell["connections"].items():
        if directions[port] == "output":
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    drivers[bit] = (name, port, index)


def register(name):
    return name[len("$driver$"):] if name.startswith("$driver$") else name


def is_blackbox(cell):
    module = modules.get(cell["type"])
    return module is not None and module.get("attributes", {}).get("blackbox")


def clock_ports(cell):
    if cell["type"] in flop_types:
        return ["CLK"]
    if clock_gate.match(cell["type"]):
        return ["CLK"]
    if cell["type"] in design.get("macros", []):
        return [port for port in cell["connections"] if port.startswith("clk")]
    return None


def clock_domain(bit):
    while True:
        kind, port, index = drivers.get(bit, (None, None, None))
        if kind == "port":
            return port if port in domain_resets else None
        if kind is None:
            return None
        cell = cells[kind]
        if clock_gate.match(cell["type"]) and port == "GCLK":
            bit = cell["connections"]["CLK"][0]
        elif cell["type"] in ("$pos", "$buf", "$not"):
            bit = cell["connections"]["A"][index]
        else:
            return None


# sequential elements and their domains
elements = {}
unclassified = []
for name, cell in cells.items():
    clocks = clock_ports(cell)
    if clocks is None:
        if is_blackbox(cell) or not cell["type"].startswith("$"):
            unclassified.append(f"{name} ({cell['type']})")
        continue
    domains = {clock_domain(cell["connections"][port][0]) for port in clocks}
    elements[name] = domains.pop() if len(domains) == 1 else None
    if elements[name] is None:
        unclassified.append(f"{register(name)} (clock not traced to one of {', '.join(domain_resets)})")

counts = {domain: sum(1 for value in elements.values() if value == domain) for domain in domain_resets}
result(not unclassified, "clocks",
       f"{len(elements)} registers, gates and macros, "
       + ", ".join(f"{count} on {domain}" for domain, count in counts.items())
       + (f", {len(unclassified)} unclassified, first {unclassified[0]}" if unclassified else ""))


def fanin(bit):
    name, port, index = drivers[bit]
    cell = cells[name]
    inputs = {port: bits for port, bits in cell["connections"].items() if cell["port_directions"][port] == "input"}
    kind = cell["type"]
    if kind in ("$mux", "$bwmux"):
        return [inputs["A"][index], inputs["B"][index]] + (inputs["S"] if kind == "$mux" else [inputs["S"][index]])
    if kind == "$pmux":
        width = len(inputs["A"])
        return [inputs["A"][index]] + inputs["B"][index::width] + inputs["S"]
    if kind in bitwise_types:
        return [bits[min(index, len(bits) - 1)] for bits in inputs.values()]
    return [bit for bits in inputs.values() for bit in bits]


source_cache = {}


def sources(bit):
    if not isinstance(bit, int) or bit not in drivers or drivers[bit][0] == "port":
        return frozenset()
    name = drivers[bit][0]
    if name in elements:
        return frozenset([name])
    if bit in source_cache:
        if source_cache[bit] is None:
            stop(f"combinational loop through {name}")
        return source_cache[bit]
    source_cache[bit] = None
    found = frozenset().union(*(sources(input_bit) for input_bit in fanin(bit)))
    source_cache[bit] = found
    return found


def data_bits(name):
    cell = cells[name]
    skipped = set(clock_ports(cell)) | reset_ports
    return [bit for port, bits in cell["connections"].items()
            if cell["port_directions"][port] == "input" and port not in skipped for bit in bits]


# The trace goes on through register inputs, so that a reset released through dd_reset_sync still
# leads back to its pin.
def reset_sources(name):
    cell = cells[name]
    pending = [bit for port in reset_ports & set(cell["connections"]) for bit in cell["connections"][port]]
    seen = set()
    ports = set()
    while pending:
        bit = pending.pop()
        if not isinstance(bit, int) or bit in seen or bit not in drivers:
            continue
        seen.add(bit)
        driver, port, index = drivers[bit]
        if driver == "port":
            ports.add(port)
        elif driver in elements:
            pending += [bit for port, bits in cells[driver]["connections"].items()
                        if cells[driver]["port_directions"][port] == "input" and port != "CLK" for bit in bits]
        else:
            pending += fanin(bit)
    return ports


def first_stage(name):
    source = cells[name].get("attributes", {}).get("src", "")
    return os.path.basename(source.split(":")[0]) == "dd_sync.sv" and register(name).endswith(".stage1_reg")


# crossings
sys.setrecursionlimit(100000)
crossings = []
for name, domain in sorted(elements.items(), key=lambda item: register(item[0])):
    found = frozenset().union(*(sources(bit) for bit in data_bits(name)))
    for source in sorted(found, key=register):
        if None not in (domain, elements[source]) and elements[source] != domain:
            crossings.append((source, name, "synchronizer" if first_stage(name) else "held"))
for source, destination, scheme in crossings:
    print(f"crossing  {register(source)} ({elements[source]}) -> {register(destination)} "
          f"({elements[destination]}), {scheme}")
held = [crossing for crossing in crossings if crossing[2] == "held"]
result(bool(crossings), "crossings",
       f"{len(crossings)} crossings, {len(held)} held and {len(crossings) - len(held)} through synchronizers")

# held sources and the sending reset
flagged = {}
for source, destination, scheme in held:
    sending_reset = domain_resets[elements[source]]
    if sending_reset in reset_sources(source):
        flagged.setdefault(source, []).append(register(destination))
for source, destinations in sorted(flagged.items(), key=lambda item: register(item[0])):
    result(False, "held_reset", f"{register(source)} ({elements[source]}) is cleared asynchronously by "
           f"{domain_resets[elements[source]]} and crosses held to {', '.join(destinations)}")
if not flagged:
    held_sources = {source for source, _, _ in held}
    result(True, "held_reset", f"none of the {len(held_sources)} held sources is cleared by its own domain's reset")

print(f"{passes} passed, {failures} failed")
sys.exit(1 if failures else 0)
