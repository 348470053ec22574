# ----------------------------------------------------------------------------
# netlist.py
# Flat gate netlist reader and scan chain tracer
# ----------------------------------------------------------------------------

import os
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+")
PIN = re.compile(r"\.(\w+)\s*\(([^)]*)\)")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
MODEL_OUTPUT = re.compile(r"^[ \t]*output[ \t]+(?:(?:logic|reg|wire)[ \t]*)?(?:\[[^\]]*\][ \t]*)?([\w \t,]+?)[ \t]*[;,)]?[ \t]*$", re.M)
DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)

SYNCHRONISERS = ("u_core_reset.", "u_cfg_reset.", "u_both_reset.")


def base_master(master):
    """Cell name without its threshold suffix"""
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def is_buffer(master):
    return re.match(r"(BUF|HB)", base_master(master)) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", base_master(master)) is not None


def is_scan_flop(master):
    return base_master(master).startswith("SDFH")


def is_clock_gate(master):
    return base_master(master).startswith("ICG")


def is_synchroniser(name):
    return name.lstrip("\\").startswith(SYNCHRONISERS)


def clean(name):
    return name.lstrip("\\")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def default_models():
    """Platform cell models and the macro models of tb/models"""
    cells = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    macros = Path(__file__).resolve().parents[2] / "tb/models"
    files = sorted(cells.glob("asap7sc7p5t_*.v")) + sorted(macros.glob("fakeram*.sv"))
    if not any(path.parent == cells for path in files):
        raise ValueError(f"no cell models under {cells}")
    return files


def read_outputs(model_files):
    """Output pin names of every module in the simulation models"""
    outputs = {}
    for path in model_files:
        text = Path(path).read_text(errors="replace")
        for match in MODULE.finditer(text):
            pins = set()
            for declaration in MODEL_OUTPUT.finditer(match.group(2)):
                pins.update(name for name in re.split(r"[\s,]+", declaration.group(1)) if name)
            outputs[base_master(match.group(1))] = pins
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.text = Path(path).read_text()
        self.ports = {}
        self.instances = {}
        self.spans = {}
        self.driver = {}
        self.loads = {}
        self._parse(outputs)

    def _parse(self, outputs):
        if len(re.findall(r"^\s*module\b", self.text, re.M)) != 1:
            raise ValueError(f"{self.path}: expected exactly one flat module")
        missing = set()
        start = 0
        for statement in self.text.split(";"):
            span = (start, start + len(statement))
            start += len(statement) + 1
            body = re.sub(r"//[^\n]*", "", statement).strip()
            if not body or body.startswith(("module", "wire", "endmodule")):
                continue
            declaration = DECLARATION.match(body)
            if declaration:
                self._declare(declaration)
                continue
            if body.startswith("assign"):
                raise ValueError(f"{self.path}: assign statements are not supported: {body[:80]}")
            instance = INSTANCE.match(body)
            if not instance:
                raise ValueError(f"{self.path}: unparsed statement: {body[:80]}")
            master, name, pin_text = instance.groups()
            pins = {pin: TOKEN.findall(nets) for pin, nets in PIN.findall(pin_text)}
            self.instances[name] = (master, pins)
            self.spans[name] = span
            model = base_master(master)
            if model not in outputs:
                missing.add(master)
                continue
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs[model]:
                        if net in self.driver:
                            raise ValueError(f"{self.path}: net {clean(net)} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        if missing:
            raise ValueError(f"{self.path}: no simulation model for {', '.join(sorted(missing))}")

    def _declare(self, match):
        direction, high, low, names = match.groups()
        for name in (n.strip() for n in names.split(",")):
            if not name:
                continue
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
                if direction == "input":
                    self.driver[bit] = (None, bit)
                else:
                    self.loads.setdefault(bit, []).append((None, bit))

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def master(self, name):
        return self.instances[name][0]

    # ------------------------------------------------------------------------
    # Scan tracing
    # ------------------------------------------------------------------------

    def scan_reach(self, net):
        """SI pins and output ports fed by a net through buffers and inverters,
        each with the number of inverters on the way"""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name is None:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inversions))
                    continue
                master = self.master(name)
                if pin == "SI":
                    found.append(("flop", name, inversions))
                elif pin == "A" and (is_buffer(master) or is_inverter(master)):
                    output = self.pin_net(name, "Y")
                    if output is not None:
                        pending.append((output, inversions + is_inverter(master)))
        return found

    def scan_source(self, net):
        """Cell or port that drives a net, seen through buffers and inverters"""
        inversions = 0
        for _ in range(1000):
            if net not in self.driver:
                return None, None, inversions
            name, pin = self.driver[net]
            if name is None:
                return None, pin, inversions
            master = self.master(name)
            if not (is_buffer(master) or is_inverter(master)):
                return name, pin, inversions
            inversions += is_inverter(master)
            net = self.pin_net(name, "A")
        return None, None, inversions

    def clock_port(self, name, cache):
        """Port that clocks a cell, through clock gates, buffers and inverters"""
        net = self.pin_net(name, "CLK")
        path = []
        while net is not None and net not in cache:
            path.append(net)
            source = self.driver.get(net)
            if source is None:
                net = None
                break
            cell, pin = source
            if cell is None:
                cache[net] = pin
                break
            master = self.master(cell)
            if is_clock_gate(master):
                net = self.pin_net(cell, "CLK")
            elif is_buffer(master) or is_inverter(master):
                net = self.pin_net(cell, "A")
            else:
                net = None
        port = cache.get(net, "") if net is not None else ""
        for step in path:
            cache[step] = port
        return port

    def trace_chain(self, index):
        """Follow scan_in[index] to its scan_out. Returns flops, inverters
        between flops and a fault text (empty when the chain is whole)."""
        flops = []
        inverters = 0
        member = set()
        net = f"scan_in[{index}]"
        if net not in self.ports:
            return flops, inverters, f"no port {net}"
        while True:
            reached = self.scan_reach(net)
            last = clean(flops[-1]) if flops else net
            if not reached:
                return flops, inverters, f"broken after {last}, no SI or scan_out reached"
            if len(reached) > 1:
                targets = ", ".join(clean(target) for _, target, _ in reached[:4])
                return flops, inverters, f"forks after {last} into {targets}"
            kind, target, inversions = reached[0]
            inverters += inversions
            if kind == "port":
                if target != f"scan_out[{index}]":
                    return flops, inverters, f"ends on {target}"
                if not flops:
                    return flops, inverters, "holds no flops"
                return flops, inverters, ""
            if target in member:
                return flops, inverters, f"loops back to {clean(target)}"
            if not is_scan_flop(self.master(target)):
                return flops, inverters, f"reaches SI of {self.master(target)} {clean(target)}"
            flops.append(target)
            member.add(target)
            net = self.pin_net(target, "QN")
            if net is None:
                return flops, inverters, f"QN of {clean(target)} unconnected"
