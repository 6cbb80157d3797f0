#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
WIRES = {"$buf", "$pos"}
RESULT = re.compile(r"^(?P<engine>(?:(?P<partition>u_band\d+)\.)?u_mbist)\.g_compare\[(?P<memory>\d+)\]"
                    r"\.g_port\[(?P<port>\d+)\]\.port_fail(?P<address>_addr)?$")
SUMMARY = re.compile(r"^u_bist_sched\.(?P<flag>done|pass)$")
MACRO_TYPE = re.compile(r"^RM_IHPSG13_")


class Failure(Exception):
    pass


def elaborate(sources, libraries, work):
    script = "; ".join([
        "read_liberty -lib " + " ".join(libraries),
        "read_slang --threads 1 --ignore-assertions --top bbr_top " + " ".join(sources),
        "hierarchy -top bbr_top",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {work}/design.json",
    ])
    log = f"{work}/elaborate.log"
    try:
        subprocess.run(["yosys", "-q", "-l", log, "-p", script], check=True, timeout=900,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired, FileNotFoundError) as error:
        raise Failure(f"RTL not elaborated ({error}), see {log}")
    with open(f"{work}/design.json") as handle:
        design = json.load(handle)
    if "bbr_top" not in design["modules"]:
        raise Failure(f"no module bbr_top in {work}/design.json")
    return design["modules"]["bbr_top"]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.names = defaultdict(list)
        self.vectors = {}
        for name, net in module["netnames"].items():
            if name.startswith("$") or net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            bits = net["bits"]
            self.vectors[name] = (bits, offset, upto)
            for position, bit in enumerate(bits):
                index = offset + (len(bits) - 1 - position if upto else position)
                self.names[bit].append((name, index if len(bits) > 1 or offset else None))
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for position, bit in enumerate(bits):
                        self.driver[bit] = (name, port, position)

    def vector(self, name):
        if name not in self.vectors:
            raise Failure(f"no net {name} in the elaborated design")
        bits, offset, upto = self.vectors[name]
        if upto:
            raise Failure(f"{name} is declared with an ascending range")
        return {offset + position: bit for position, bit in enumerate(bits)}

    def label(self, bit):
        return ", ".join(name if index is None else f"{name}[{index}]" for name, index in self.names.get(bit, [])) \
            or f"bit {bit}"

    def result_of(self, bit):
        """the BIST result register behind one status bit, through wires and pipeline registers"""
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if isinstance(bit, str):
                raise Failure(f"status bit is the constant {bit}")
            for name, index in self.names.get(bit, []):
                match = RESULT.match(name)
                if match:
                    return match, index or 0
                match = SUMMARY.match(name)
                if match:
                    return match, None
            if bit not in self.driver:
                raise Failure(f"{self.label(bit)} has no driver")
            cell, port, position = self.driver[bit]
            kind = self.cells[cell]["type"]
            if kind in FLOPS:
                bit = self.cells[cell]["connections"]["D"][position]
            elif kind in WIRES:
                bit = self.cells[cell]["connections"]["A"][position]
            else:
                raise Failure(f"{self.label(bit)} is driven by {kind} {cell}, not by a BIST result register")
        raise Failure(f"{self.label(bit)} lies on a loop")

    def cone(self, bit, stop):
        """the bits that feed one bit through logic, up to the registers and to the bits that stop accepts"""
        found = set()
        pending = [bit]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if stop(bit) or bit not in self.driver:
                found.add(bit)
                continue
            cell = self.cells[self.driver[bit][0]]
            if cell["type"] in FLOPS or not cell["type"].startswith("$"):
                found.add(bit)
                continue
            directions = cell["port_directions"]
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    pending.extend(bits)
        return found

    def macros_behind(self, bit, depth):
        """macro output pins within depth cells behind a bit, registers included"""
        found = set()
        level = {bit}
        seen = set()
        for _ in range(depth):
            following = set()
            for bit in level:
                if bit in seen or isinstance(bit, str) or bit not in self.driver:
                    continue
                seen.add(bit)
                name, port, position = self.driver[bit]
                cell = self.cells[name]
                if MACRO_TYPE.match(cell["type"]):
                    found.add((name, cell["type"], port))
                    continue
                directions = cell.get("port_directions", {})
                for other, bits in cell["connections"].items():
                    if directions.get(other) == "input":
                        following.update(bits)
            level = following
        return found


def tap_codes(path):
    with open(path) as handle:
        text = handle.read()
    codes = {}
    width = None
    for match in re.finditer(r"localparam\s+logic\s*\[(\d+):0\]\s+IR_(\w+)\s*=\s*\d+'b([01]+)\s*;", text):
        width = int(match.group(1)) + 1
        codes[match.group(2)] = match.group(3)
    identity = re.search(r"localparam\s+logic\s*\[31:0\]\s+IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
    capture = re.search(r"state\s*==\s*CAPTURE_IR\)\s*begin\s*ir_shift\s*<=\s*\d+'b([01]+)\s*;", text)
    if not codes or not identity or not capture:
        raise Failure(f"instruction codes, IDCODE value or Capture-IR value not found in {path}")
    for name in ("IDCODE", "BIST_CTRL", "BIST_STAT"):
        if name not in codes:
            raise Failure(f"no IR_{name} in {path}")
    return width, codes, int(identity.group(1).replace("_", ""), 16), capture.group(1)


def final_macros(paths):
    """macro instance paths under bbr_top in the final netlists, partition macros below their partition instance"""
    instances = defaultdict(list)
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    module = words[1].split("(")[0]
                elif len(words) >= 2 and (MACRO_TYPE.match(words[0]) or words[0] == "bbr_band"):
                    instances[module].append((words[0], words[1].lstrip("\\")))
    if "bbr_top" not in instances or "bbr_band" not in instances:
        raise Failure(f"no module bbr_top and bbr_band with macros in {' '.join(paths)}")
    found = {}
    for cell, name in instances["bbr_top"]:
        if cell == "bbr_band":
            for inner_cell, inner in instances["bbr_band"]:
                found[f"{name}/{inner}".replace("/", ".")] = (f"{name}/{inner}", inner_cell)
        else:
            found[name.replace("/", ".")] = (name, cell)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/handoff/bist")
    parser.add_argument("--design", default="designs/bbr_top.json")
    parser.add_argument("--tap", default="rtl/bbr_tap.sv")
    parser.add_argument("netlists", nargs=2, metavar=("PARTITION_NETLIST", "TOP_NETLIST"))
    arguments = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise Failure("PDK_ROOT is not set")
    libraries = [f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                 f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
                 f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]
    with open(arguments.design) as handle:
        sources = json.load(handle)["files"]
    for path in libraries + sources + arguments.netlists + [arguments.tap]:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")

    work = f"{arguments.out}/work"
    os.makedirs(work, exist_ok=True)
    netlist = Netlist(elaborate(sources, libraries, work))
    ir_width, codes, identity, ir_capture = tap_codes(arguments.tap)
    status = netlist.vector("u_tap.bist_status")
    if sorted(status) != list(range(len(status))):
        raise Failure("u_tap.bist_status does not run from bit 0")

    # status bits back to their result registers
    rows = []
    ports = {}
    for bit in range(len(status)):
        match, index = netlist.result_of(status[bit])
        if "flag" in match.groupdict():
            rows.append([bit, match.group("flag"), None, None])
            continue
        key = (match.group("engine"), int(match.group("memory")), int(match.group("port")))
        if match.group("address") is None:
            if key in ports:
                raise Failure(f"status bits {ports[key]} and {bit} both carry the fail flag of {key}")
            ports[key] = len(ports)
            rows.append([bit, "fail", key, None])
        else:
            rows.append([bit, "address", key, index])
    flags = [row[1] for row in rows if row[2] is None]
    if sorted(flags) != ["done", "pass"]:
        raise Failure(f"status flags found: {flags}, expected done and pass once each")
    for row in rows:
        if row[2] is not None and row[2] not in ports:
            raise Failure(f"status bit {row[0]} carries an address of {row[2]}, whose fail flag is not in the status")

    # each compared memory of an engine to the one macro whose data reaches its compare
    macros = {}
    for engine, memory in sorted({key[:2] for key in ports}):
        dout = f"{engine}.mem_dout"
        mismatch = netlist.vector(f"{engine}.g_compare[{memory}].mismatch")[0]
        inputs = netlist.cone(mismatch, lambda bit: any(name == dout for name, _ in netlist.names.get(bit, [])))
        data = [bit for bit in inputs if any(name == dout for name, _ in netlist.names.get(bit, []))]
        if not data:
            raise Failure(f"no {dout} bit reaches {engine}.g_compare[{memory}].mismatch")
        reached = set()
        for bit in data:
            reached |= netlist.macros_behind(bit, 6)
        instances = {(name, cell) for name, cell, _ in reached}
        if len(instances) != 1:
            raise Failure(f"{engine} compare {memory} reads {len(instances)} macros: {sorted(instances)}")
        name, cell = instances.pop()
        letters = sorted({pin[0] for _, _, pin in reached})
        macros[engine, memory] = (name, cell, letters)
    every = {name for name, cell in netlist.cells.items() if MACRO_TYPE.match(cell["type"])}
    compared = [entry[0] for entry in macros.values()]
    if sorted(compared) != sorted(every) or len(set(compared)) != len(compared):
        raise Failure(f"{len(every)} macros in the design, {len(set(compared))} compared by BIST engines")

    # macro names as the final netlists place them
    final = final_macros(arguments.netlists)
    if len(final) != len(every):
        raise Failure(f"{len(final)} macros in the final netlists, {len(every)} in the RTL")
    for engine, memory in macros:
        name = macros[engine, memory][0]
        if name not in final:
            raise Failure(f"{name} of the RTL is not in the final netlists")
        if final[name][1] != macros[engine, memory][1]:
            raise Failure(f"{name} is a {final[name][1]} in the final netlists")

    # the second compare port of a two-port macro checks port B, as the engine selects it
    def port_fields(key):
        engine, memory, port = key
        name, cell, letters = macros[engine, memory]
        if port >= len(letters):
            raise Failure(f"{engine} compare {memory} port {port} has no macro port among {letters}")
        level = engine.split(".")[0] if "." in engine else "top"
        return [level, final[name][0], cell, letters[port]]

    os.makedirs(arguments.out, exist_ok=True)
    with open(f"{arguments.out}/bist_status.csv", "w") as handle:
        handle.write(f"# generated by scripts/bist_description.py from {arguments.design} and {' '.join(arguments.netlists)}\n")
        handle.write("bit,field,port,level,instance,cell,macro port,address bit\n")
        for bit, field, key, index in rows:
            if key is None:
                fields = [bit, field, "", "", "", "", "", ""]
            else:
                fields = [bit, field, ports[key]] + port_fields(key) + ["" if index is None else index]
            handle.write(",".join(str(value) for value in fields) + "\n")

    by_port = {}
    for bit, field, key, index in rows:
        if key is not None:
            entry = by_port.setdefault(ports[key], {"key": key, "fail": None, "address": {}})
            if field == "fail":
                entry["fail"] = bit
            else:
                entry["address"][index] = bit
    with open(f"{arguments.out}/bist_description.txt", "w") as handle:
        handle.write(f"generated by scripts/bist_description.py from {arguments.design} and {' '.join(arguments.netlists)}\n\n")
        handle.write(f"TAP instruction register: {ir_width} bits, Capture-IR loads {ir_capture}, "
                     f"IDCODE selected in Test-Logic-Reset\n\n")
        handle.write("instruction  code  DR bits\n")
        lengths = {"IDCODE": 32, "BIST_STAT": len(status)}
        for name, code in sorted(codes.items(), key=lambda item: item[1]):
            handle.write(f"{name:11}  {code}  {lengths.get(name, 1):7}\n")
        handle.write(f"{'BYPASS':11}  {'1' * ir_width}  {1:7}  (and every code not listed)\n\n")
        handle.write(f"IDCODE 0x{identity:08X}\n")
        handle.write("BIST_CTRL: Update-DR with 1 starts the memory BIST once per core reset\n")
        handle.write(f"BIST_STAT: {len(status)} bits, shifted out from bit 0; all zero until done has reached the TAP\n")
        done = next(row[0] for row in rows if row[1] == "done")
        passed = next(row[0] for row in rows if row[1] == "pass")
        handle.write(f"bit {done} done, bit {passed} pass (done and no fail flag set)\n")
        handle.write("each port's fail flag is sticky and its address is the first failing address in march order, "
                     "0 when the flag is clear\n\n")
        handle.write("port  fail bit  address bits  level    macro port  instance\n")
        for port in sorted(by_port):
            entry = by_port[port]
            address = entry["address"]
            if sorted(address) != list(range(len(address))):
                raise Failure(f"port {port} address bits {sorted(address)} are not contiguous from 0")
            span = [address[index] for index in range(len(address))]
            contiguous = span == list(range(span[0], span[0] + len(span)))
            where = f"{span[-1]}:{span[0]}" if contiguous else " ".join(str(bit) for bit in reversed(span))
            level, instance, cell, letter = port_fields(entry["key"])
            handle.write(f"{port:4}  {entry['fail']:8}  {where:12}  {level:7}  {letter:10}  {instance} ({cell})\n")
    print(f"BIST DESCRIPTION PASS: {arguments.out}/bist_status.csv, {arguments.out}/bist_description.txt, "
          f"{len(by_port)} macro ports on {len(every)} macros, {len(status)} status bits")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, json.JSONDecodeError) as error:
        print(f"BIST DESCRIPTION FAIL: {error}")
        sys.exit(1)
