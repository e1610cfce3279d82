#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py            Trace and shift-simulate every scan chain
# ==============================================================================
"""Trace the scan chains of a netlist and shift a pattern through each."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import netlist as verilog

CELL = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

# Bits of the pattern that the testbench checks at each scan output
PATTERN_BITS = 96

# Name prefix of the spare cells of the ECO islands (specification 8.8)
SPARE_PREFIX = "SPARE_"


def base_name(cell):
    match = CELL.match(cell)
    return match.group(1) if match else cell


def kind(cell):
    base = base_name(cell)
    if SCAN_FLOP.match(base):
        return "scan_flop"
    if PLAIN_FLOP.match(base):
        return "plain_flop"
    if BUFFER.match(base):
        return "buffer"
    if INVERTER.match(base):
        return "inverter"
    if CLOCK_GATE.match(base):
        return "clock_gate"
    return "other"


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Graph:
    def __init__(self, design):
        self.design = design
        self.loads = {}
        self.drivers = {}
        self.scan_flops = []
        self.plain_flops = []
        for instance in design.instances:
            role = kind(instance.cell)
            pins = {pin: design.net(net) if isinstance(net, str) else None
                    for pin, net in instance.pins.items()}
            instance.pins = pins
            if role == "scan_flop":
                self.scan_flops.append(instance)
                self.add_load(pins.get("SI"), instance, "SI")
                self.add_driver(pins.get("QN"), instance)
            elif role == "plain_flop":
                self.plain_flops.append(instance)
            elif role in ("buffer", "inverter"):
                self.add_load(pins.get("A"), instance, "A")
                self.add_driver(pins.get("Y"), instance)
            elif role == "clock_gate":
                self.add_driver(pins.get("GCLK"), instance)

    def add_load(self, net, instance, pin):
        if net is not None:
            self.loads.setdefault(net, []).append((instance, pin))

    def add_driver(self, net, instance):
        if net is not None:
            self.drivers.setdefault(net, []).append(instance)

    def clock_of(self, instance):
        """Input port that clocks a flop, and whether the path to it inverts."""
        net = instance.pins.get("CLK")
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            if self.design.ports.get(net) == "input":
                return net, inverted
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, False
            driver = drivers[0]
            role = kind(driver.cell)
            if role in ("buffer", "inverter"):
                inverted ^= role == "inverter"
                net = driver.pins.get("A")
            elif role == "clock_gate":
                net = driver.pins.get("CLK")
            else:
                return None, False
        return None, False


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.clocks = set()
        self.latency = None
        self.problem = None


def next_stage(graph, start, scan_out):
    """Scan inputs and scan outputs reached from a net through buffers.

    Each is returned with the number of inverters on the way to it.
    """
    reached_flops = []
    reached_ports = []
    queue = [(start, 0)]
    seen = {start}
    while queue:
        net, inverters = queue.pop()
        if net in scan_out:
            reached_ports.append((net, inverters))
        for instance, pin in graph.loads.get(net, []):
            if pin == "SI":
                reached_flops.append((instance, inverters))
                continue
            output = instance.pins.get("Y")
            if output is None or output in seen:
                continue
            seen.add(output)
            queue.append((output, inverters + (kind(instance.cell) == "inverter")))
    return reached_flops, reached_ports


def trace(graph, index, scan_out):
    chain = Chain(index)
    net = graph.design.net(f"scan_in[{index}]")
    end = graph.design.net(f"scan_out[{index}]")
    on_chain = set()
    while True:
        flops, ports = next_stage(graph, net, scan_out)
        if len(flops) + len(ports) > 1:
            names = [flop.name for flop, _ in flops] + [port for port, _ in ports]
            chain.problem = f"net {net} forks to {', '.join(names[:3])}"
            return chain
        if ports:
            port, inverters = ports[0]
            chain.inverters += inverters
            if port != end:
                chain.problem = f"reaches {port} instead of {end}"
            elif not chain.flops:
                chain.problem = "holds no flop"
            return chain
        if not flops:
            where = chain.flops[-1].name if chain.flops else f"scan_in[{index}]"
            chain.problem = f"broken after {where} (net {net} reaches no scan input)"
            return chain

        flop, inverters = flops[0]
        if id(flop) in on_chain:
            chain.problem = f"loops back to {flop.name}"
            return chain
        on_chain.add(id(flop))
        chain.flops.append(flop)
        chain.inverters += inverters + 1
        net = flop.pins.get("QN")
        if net is None:
            chain.problem = f"QN of {flop.name} is open"
            return chain


def shift_latency(graph, chain):
    """Cycles from a bit driven 2 ns after a rising edge to its sample.

    The clocks rise at every multiple of 10 ns from 10 ns on and fall 5 ns
    later. A flop captures at the first active edge after its input changed.
    """
    time = 2
    for flop in chain.flops:
        port, inverted = graph.clock_of(flop)
        if port is None:
            chain.problem = f"clock of {flop.name} reaches no clock port"
            return
        chain.clocks.add(port)
        rising = SCAN_FLOP.match(base_name(flop.cell)).group(1) == "H"
        offset = 0 if rising != inverted else 5
        time = max(time + 1, 10)
        while time % 10 != offset:
            time += 1
    if len(chain.clocks) > 1:
        chain.problem = f"mixes clocks {' and '.join(sorted(chain.clocks))}"
        return
    chain.latency = time // 10


# ------------------------------------------------------------------------------
# Simulation inputs
# ------------------------------------------------------------------------------

def cell_models(model_dir, flavours, work):
    """The kit's models for every flavour that the netlist uses.

    The kit has models of the RVT cells only. Each other flavour gets a copy
    with the module names changed and the shared primitives left out.
    """
    sources = sorted(Path(model_dir).glob("asap7sc7p5t_*.v")) + [Path(model_dir) / "empty.v"]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing or len(sources) < 2:
        raise SystemExit(f"scan shift: cell models missing in {model_dir}")
    files = [str(source) for source in sources]
    for flavour in sorted(flavours - {"R"}):
        target = work / f"cells_{flavour}.v"
        with open(target, "w") as out:
            for source in sources:
                text = source.read_text()
                text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
                text = re.sub(r"\b(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
                out.write(text)
        files.append(str(target))
    return files


def write_arguments(work, files, chains):
    path = work / "shift.args"
    with open(path, "w") as out:
        for name in files:
            out.write(f"{name}\n")
        for chain in chains:
            if chain.latency is not None:
                out.write(f"+latency_{chain.index}={chain.latency}\n")
                out.write(f"+invert_{chain.index}={chain.inverters % 2}\n")
    return path


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="scan-inserted flat netlist")
    parser.add_argument("--top", default="fme")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--simulator", required=True, help="command that runs an argument file")
    parser.add_argument("--work", required=True, help="folder for generated files and the log")
    parser.add_argument("--lengths", type=int, nargs="*", default=[],
                        help="flops expected on each chain, in chain order")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    testbench = Path(__file__).with_name("scan_shift_tb.sv")

    try:
        design = verilog.read(args.netlist, args.top)
    except (OSError, verilog.NetlistError) as error:
        print(f"scan shift: cannot read {args.netlist}: {error}")
        return 1

    if "scan_in" not in design.widths or "scan_out" not in design.widths:
        print("scan shift: the netlist has no scan_in or scan_out bus")
        return 1
    high, low = design.widths["scan_in"]
    count = high - low + 1
    graph = Graph(design)
    scan_out = {design.net(f"scan_out[{index}]") for index in range(count)}

    # Trace
    chains = []
    for index in range(count):
        chain = trace(graph, index, scan_out)
        if chain.problem is None:
            shift_latency(graph, chain)
        chains.append(chain)

    # A chain of another length than the layout's own record is a fault
    # before any shift, because the chip's test patterns are built for it
    if args.lengths:
        traced = [len(chain.flops) for chain in chains]
        if traced != args.lengths:
            print(f"FAIL  chain lengths {' '.join(map(str, traced))}, "
                  f"expected {' '.join(map(str, args.lengths))}")
            return 1
        print(f"chain lengths as expected: {' '.join(map(str, traced))}")

    on_chains = {id(flop) for chain in chains for flop in chain.flops}
    outside = [flop.name for flop in graph.scan_flops if id(flop) not in on_chains]
    outside += [flop.name for flop in graph.plain_flops]
    # Spare flops of the ECO islands stay off the chains until an ECO uses
    # them (specification section 8.8), so they are counted apart. Only the
    # spare prefix is left out; the spare check holds their ties.
    spares = [name for name in outside if name.startswith(SPARE_PREFIX)]
    outside = [name for name in outside if not name.startswith(SPARE_PREFIX)]

    # Simulate
    flavours = {CELL.match(cell).group(2) for cell in design.modules if CELL.match(cell)}
    files = cell_models(args.cell_models, flavours, work)
    files += [str(Path(model).resolve()) for model in args.macro_models]
    files += [str(Path(args.netlist).resolve()), str(testbench.resolve())]
    arguments = write_arguments(work, files, chains)

    log_path = work / "shift.log"
    simulator = str(Path(args.simulator).resolve())
    with open(log_path, "w") as log:
        try:
            run = subprocess.run([simulator, str(arguments.resolve())], cwd=work,
                                 stdout=log, stderr=subprocess.STDOUT)
            exit_code = run.returncode
        except OSError as error:
            log.write(f"{error}\n")
            exit_code = -1
    results = {}
    for line in log_path.read_text().splitlines():
        match = re.search(r"SHIFT chain (\d+) checked (\d+) wrong (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])

    # Report
    passed = failed = 0
    for chain in chains:
        clock = "/".join(sorted(chain.clocks)) or "-"
        if chain.problem is not None:
            verdict = f"fail: {chain.problem}"
        elif chain.index not in results:
            verdict = "fail: no result from the simulation"
        else:
            checked, wrong, first = results[chain.index]
            if checked != PATTERN_BITS or wrong:
                verdict = f"fail: {wrong} of {checked} bits wrong, first at pattern bit {first}"
            else:
                verdict = f"pass ({checked} bits)"
        parity = "odd" if chain.inverters % 2 else "even"
        latency = chain.latency if chain.latency is not None else "-"
        print(f"chain {chain.index}  {clock:9} {len(chain.flops):6} flops {chain.inverters:6} inversions "
              f"{parity:4}  latency {latency!s:>6}  {verdict}")
        if verdict.startswith("pass"):
            passed += 1
        else:
            failed += 1

    status = 0 if failed == 0 else 1
    print(f"spare flops off the chains, as planned: {len(spares)}")
    if outside:
        print(f"flops outside every chain: {len(outside)} (first {outside[0]})")
        status = 1
    else:
        print("flops outside every chain: 0")
    if exit_code != 0:
        print(f"simulation exited with {exit_code}, see {log_path}")
        status = 1
    print(f"scan shift: {passed} passed, {failed} failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
