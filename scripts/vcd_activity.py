#!/usr/bin/env python3
"""Switching activity of a gate netlist's pins and named nets from an RTL VCD, for scripts/power_report.tcl."""
import argparse
import os
import re
import sys
from collections import Counter

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDICES = re.compile(r"^(.*?)((?:\[\d+\])*)$")
FLOW_NET = re.compile(r"(^|[./])(_\d+_|net\d+|clknet_\w+|clk_spine|\w*_net(_\d+)?)$")


class Activity:
    def __init__(self, cycles):
        self.cycles = cycles
        self.lines = []
        self.counts = Counter()
        self.unmatched = []

    def emit(self, kind, name, found, inverted=False):
        toggles, duty = found
        self.lines.append(f"{kind} {name} {toggles / self.cycles:.6g} {1.0 - duty if inverted else duty:.6g}")


class Vcd:
    def __init__(self, path, prefixes):
        self.signals = {}
        self.codes = {}
        self.start = None
        self.end = None
        self.unit_ps = None
        with open(path) as handle:
            self._header(handle, prefixes)
            self._changes(handle)

    def _header(self, handle, prefixes):
        scopes = []
        text = []
        for line in handle:
            text.append(line)
            if "$end" not in line:
                continue
            tokens = " ".join(text).split()
            text = []
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "$scope":
                scopes.append(tokens[2])
            elif keyword == "$upscope":
                scopes.pop()
            elif keyword == "$timescale":
                match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(tokens[1:-1]))
                if not match:
                    sys.exit(f"vcd_activity: unknown timescale {' '.join(tokens[1:-1])}")
                factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
                self.unit_ps = int(match.group(1)) * factor
            elif keyword == "$var":
                width, code, reference = int(tokens[2]), tokens[3], tokens[4]
                msb, lsb = width - 1, 0
                if len(tokens) > 6:
                    bounds = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", tokens[5])
                    if not bounds:
                        sys.exit(f"vcd_activity: unparsed range in {' '.join(tokens)}")
                    msb = int(bounds.group(1))
                    lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
                path = ".".join(scopes + [reference])
                if any(path.startswith(prefix) for prefix in prefixes):
                    self.signals[path] = (code, msb, lsb)
                    self.codes[code] = width
            elif keyword == "$enddefinitions":
                break
        else:
            sys.exit("vcd_activity: no $enddefinitions in the VCD")
        if self.unit_ps is None:
            sys.exit("vcd_activity: no $timescale in the VCD")

    def _changes(self, handle):
        value = {}
        toggles = {code: [0] * width for code, width in self.codes.items()}
        high = {code: [0] * width for code, width in self.codes.items()}
        since = {code: [0] * width for code, width in self.codes.items()}
        now = None

        def change(code, bits):
            old = value.get(code)
            new = int(bits, 2)
            value[code] = new
            if old is None:
                for position in range(len(since[code])):
                    since[code][position] = now
                return
            diff = old ^ new
            while diff:
                lowest = diff & -diff
                position = lowest.bit_length() - 1
                toggles[code][position] += 1
                if old & lowest:
                    high[code][position] += now - since[code][position]
                since[code][position] = now
                diff ^= lowest

        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            first = line[0]
            if first == "#":
                now = int(line[1:])
                if self.start is None:
                    self.start = now
                continue
            if first in "01":
                code, bits = line[1:], first
            elif first == "b":
                bits, code = line[1:].split()
            else:
                sys.exit(f"vcd_activity: unparsed value change after the header, line {number}: {line}")
            if now is None:
                sys.exit("vcd_activity: a value change before the first time stamp")
            if code in self.codes:
                if not set(bits) <= {"0", "1"}:
                    sys.exit(f"vcd_activity: unknown bit in {line}")
                change(code, bits)
        if now is None or now == self.start:
            sys.exit("vcd_activity: the VCD holds no time window")
        self.end = now
        for code, bits in value.items():
            for position in range(len(since[code])):
                if bits >> position & 1:
                    high[code][position] += now - since[code][position]
        missing = [code for code in self.codes if code not in value]
        if missing:
            sys.exit(f"vcd_activity: {len(missing)} signals have no value in the window")
        self.toggles = toggles
        self.high = high

    def bit(self, name, index):
        """Toggles and duty of one bit, or None when the name or index is not in the dump."""
        if name not in self.signals:
            return None
        code, msb, lsb = self.signals[name]
        if index is None:
            if msb != lsb:
                return None
            index = lsb
        position = index - lsb if msb >= lsb else lsb - index
        if not 0 <= position < self.codes[code]:
            return None
        span = self.end - self.start
        return self.toggles[code][position], self.high[code][position] / span


class Netlist:
    def __init__(self, path):
        self.ports = []
        self.instances = []
        self.wires = []
        text = open(path).read()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not module:
            sys.exit(f"vcd_activity: no module in {path}")
        self.module = module.group(1)
        for statement in text.split(";"):
            statement = statement.strip()
            keyword = statement.split(None, 1)[0] if statement else ""
            if keyword in ("input", "output", "inout"):
                match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                for name in match.group(4).replace(",", " ").split():
                    if match.group(2) is None:
                        self.ports.append((keyword, name, None))
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        for index in range(min(high, low), max(high, low) + 1):
                            self.ports.append((keyword, name, index))
            elif keyword == "wire":
                match = re.fullmatch(r"wire\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", statement)
                if match and match.group(1) is None:
                    self.wires.append(match.group(3).lstrip("\\"))
            elif keyword and keyword not in ("module", "endmodule", "assign"):
                match = re.match(r"(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
                if match:
                    pins = re.findall(r"\.(\w+)\(", match.group(3))
                    self.instances.append((match.group(1), match.group(2).lstrip("\\"), pins))


def split_name(name):
    stem, indices = INDICES.match(name).groups()
    return stem, [int(index) for index in re.findall(r"\d+", indices)]


def lookup(vcd, scope, name):
    """The RTL bit of a flattened name, with unpacked dimensions as part of the name."""
    stem, indices = split_name(name.replace("/", "."))
    for split in range(len(indices), -1, -1):
        base = scope + "." + stem + "".join(f"[{index}]" for index in indices[:split])
        rest = indices[split:]
        if len(rest) > 1 or base not in vcd.signals:
            continue
        found = vcd.bit(base, rest[0] if rest else None)
        if found is not None:
            return found
    return None


def annotate(vcd, netlist, scope, prefix, blocks, activity, with_ports):
    """Match one netlist under one VCD scope, and each block instance in it under its own."""
    level = netlist.module
    counts = activity.counts
    for key in ("registers", "clock_gates", "srams", "named_nets"):
        counts[f"{level}_{key}"] += 0
        counts[f"{level}_{key}_matched"] += 0
    counts[f"{level}_flow_nets"] += 0

    if with_ports:
        counts[f"{level}_ports"] += 0
        counts[f"{level}_ports_matched"] += 0
        for direction, name, index in netlist.ports:
            if direction != "input":
                continue
            found = vcd.bit(f"{scope}.{name}", index)
            counts[f"{level}_ports"] += 1
            if found is not None:
                counts[f"{level}_ports_matched"] += 1
                activity.emit("port", name if index is None else f"{name}[{index}]", found)

    # A register keeps its RTL name before the $_ suffix. Where the cell has
    # only QN, the duty is inverted.
    for cell, name, pins in netlist.instances:
        if cell in blocks:
            annotate(vcd, blocks[cell], f"{scope}.{name}", f"{prefix}{name}/", blocks, activity, False)
        elif cell.startswith(("DFF", "SDF", "ASYNC_DFF")):
            counts[f"{level}_registers"] += 1
            output = "QN" if "QN" in pins else "Q"
            found = lookup(vcd, scope, SUFFIX.sub("", name)) if SUFFIX.search(name) else None
            if found is None:
                activity.unmatched.append(prefix + name)
                continue
            counts[f"{level}_registers_matched"] += 1
            activity.emit("pin", f"{prefix}{name}/{output}", found, output == "QN")
        elif cell.startswith("ICG"):
            counts[f"{level}_clock_gates"] += 1
            found = vcd.bit(f"{scope}.{name.replace('/', '.')}.GCLK", None)
            if found is None:
                activity.unmatched.append(prefix + name)
                continue
            counts[f"{level}_clock_gates_matched"] += 1
            activity.emit("pin", f"{prefix}{name}/GCLK", found)
        elif cell.startswith("fakeram"):
            # The SRAM models are not dumped, so the outputs come from the
            # wrapper's read_data, which is rd_out bit for bit.
            counts[f"{level}_srams"] += 1
            parent = name.replace("/", ".").rsplit(".", 1)[0]
            signal = f"{scope}.{parent}.read_data"
            if signal not in vcd.signals:
                activity.unmatched.append(prefix + name)
                continue
            counts[f"{level}_srams_matched"] += 1
            _, msb, lsb = vcd.signals[signal]
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                activity.emit("pin", f"{prefix}{name}/rd_out[{index}]", vcd.bit(signal, index))

    # Nets that synthesis or the flow made (buffers, hold delays, clock
    # trees) have no RTL name and are only counted
    for name in netlist.wires:
        if FLOW_NET.search(name):
            counts[f"{level}_flow_nets"] += 1
            continue
        counts[f"{level}_named_nets"] += 1
        found = lookup(vcd, scope, name)
        if found is not None:
            counts[f"{level}_named_nets_matched"] += 1
            activity.emit("net", prefix + name, found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="dotted VCD scope of the level, e.g. hj_activity_tb.bench.dut.u_slice0")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=NETLIST",
                        help="netlist of a hardened block, mapped inside each of its instances")
    parser.add_argument("--clock", default="clk", help="core clock port of the level")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.vcd, arguments.netlist] + [block.split("=", 1)[-1] for block in arguments.block]:
        if not os.path.isfile(path):
            sys.exit(f"vcd_activity: no {path}")

    netlist = Netlist(arguments.netlist)
    blocks = {}
    for block in arguments.block:
        cell, path = block.split("=", 1)
        blocks[cell] = Netlist(path)
    if not netlist.instances:
        sys.exit(f"vcd_activity: no instances in {arguments.netlist}")

    vcd = Vcd(arguments.vcd, [arguments.scope + "."])
    clock = vcd.bit(f"{arguments.scope}.{arguments.clock}", None)
    if clock is None:
        sys.exit(f"vcd_activity: no {arguments.scope}.{arguments.clock} in the VCD")
    cycles = clock[0] / 2
    if cycles < 100:
        sys.exit(f"vcd_activity: only {cycles:g} clock cycles in the window")

    activity = Activity(cycles)
    annotate(vcd, netlist, arguments.scope, "", blocks, activity, True)
    if not activity.lines:
        sys.exit("vcd_activity: no pin of the netlist matched the VCD")

    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by scripts/vcd_activity.py from {arguments.vcd}, scope {arguments.scope}\n")
        handle.write(f"cycles {cycles:g}\n")
        handle.write(f"window_ps {(vcd.end - vcd.start) * vcd.unit_ps:g}\n")
        handle.write("\n".join(activity.lines) + "\n")
    with open(arguments.out + ".unmatched", "w") as handle:
        handle.writelines(name + "\n" for name in activity.unmatched)
    print(f"activity scope {arguments.scope}")
    print(f"activity cycles {cycles:g}")
    for key in sorted(activity.counts):
        print(f"activity {key} {activity.counts[key]}")
    print(f"activity unmatched {len(activity.unmatched)}")
    print(f"activity lines {len(activity.lines)}")


if __name__ == "__main__":
    main()
