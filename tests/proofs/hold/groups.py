#!/usr/bin/env python3
"""Hold groups of the enable-duty bench, and the sources of their proofs."""
import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SETTINGS = os.path.join(HERE, "units.json")
LIST = os.path.join(HERE, "groups.json")
BENCH = "tests/power/duty_tb.sv"
GENERATED_BY = ("tests/proofs/hold/groups.py write, from tests/power/duty_tb.sv, "
                "tests/proofs/hold/units.json and release 1.3's RTL")
PREFIX = "hold_proof"


def fail(message):
    sys.exit(f"hold groups: {message}")


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced parentheses from offset {start}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def squeeze(text):
    return " ".join(text.split())


# RTL: modules, their ports and their instances

class Design:
    def __init__(self, source):
        self.source = source
        self.files = {}
        self.texts = {}
        for name in sorted(os.listdir(source)):
            if not name.endswith(".sv"):
                continue
            text = strip_comments(open(os.path.join(source, name)).read())
            for match in re.finditer(r"^\s*module\s+(\w+)", text, re.M):
                module = match.group(1)
                end = text.index("endmodule", match.end())
                self.files[module] = name
                self.texts[module] = text[match.start():end]

    def module_text(self, module):
        if module not in self.texts:
            fail(f"no module {module} in {self.source}")
        return self.texts[module]

    def ports(self, module):
        text = self.module_text(module)
        header = text[:text.index(";")]
        return {name: direction for direction, name in
                re.findall(r"\b(input|output|inout)\b[^,;()]*?(\w+)\s*(?=[,)])", header)}

    def parameter_default(self, module, name):
        match = re.search(rf"parameter\s+(?:\w+\s+)?{name}\s*=\s*([^,;)]+)", self.module_text(module))
        return match.group(1).strip() if match else None

    def instance(self, module, instance):
        """Module, parameters and port connections of one instance."""
        text = self.module_text(module)
        match = re.search(rf"\b{instance}\s*\(", text)
        if not match:
            fail(f"no instance {instance} in {module}")
        before = text[:match.start()].rstrip()
        parameters = {}
        if before.endswith(")"):
            depth = 0
            for index in range(len(before) - 1, -1, -1):
                depth += {")": 1, "(": -1}.get(before[index], 0)
                if depth == 0:
                    break
            for name, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", before[index:]):
                parameters[name] = value.strip()
            before = before[:index].rstrip().rstrip("#").rstrip()
        child = re.search(r"(\w+)$", before).group(1)
        open_at = match.end() - 1
        body = text[open_at + 1:balanced(text, open_at) - 1]
        connections = {}
        position = 0
        while True:
            port = re.compile(r"\.(\w+)\s*\(").search(body, position)
            if not port:
                break
            end = balanced(body, port.end() - 1)
            connections[port.group(1)] = squeeze(body[port.end():end - 1])
            position = end
        return child, parameters, connections

    def module_at(self, top, path):
        module = top
        for instance in path:
            module = self.instance(module, instance)[0]
        return module


# the bench: macros, its own signals and its counters

def read_bench(path, constants):
    text = strip_comments(open(path).read())
    macros = {}
    for name, value in re.findall(r"^\s*`define\s+(\w+)\s+(\S+)\s*$", text, re.M):
        macros[name] = value
    # counters written by a macro of several lines: one of the macro's kind each time it is used
    counters = []
    for match in re.finditer(r"`define\s+(\w+)\s*\([^)]*\)(?:[^\n]*\\\n)*[^\n]*\n", text):
        kind = re.search(r"\.KIND\s*\(\s*\"(\w+)\"", match.group(0))
        if "duty_counter" in match.group(0):
            for name in re.findall(rf"`{match.group(1)}\s*\(\s*\"(\w+)\"", text):
                counters.append({"name": name, "kind": kind.group(1) if kind else "hold", "macro": match.group(1)})
    text = re.sub(r"`define\s+\w+\s*\([^)]*\)(?:[^\n]*\\\n)*[^\n]*\n", "\n", text)
    locals_ = dict(constants)
    for name, value in re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);", text, re.M | re.S):
        locals_[name] = squeeze(value)
    for match in re.finditer(r"\bduty_counter\s*#\s*\(", text):
        end = balanced(text, match.end() - 1)
        parameters = dict(re.findall(r"\.(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", text[match.end():end - 1]))
        open_at = text.index("(", end)
        body_end = balanced(text, open_at)
        body = text[open_at + 1:body_end - 1]
        ports = {}
        position = 0
        while True:
            port = re.compile(r"\.(\w+)\s*\(").search(body, position)
            if not port:
                break
            close = balanced(body, port.end() - 1)
            ports[port.group(1)] = squeeze(body[port.end():close - 1])
            position = close
        counters.append({"name": parameters["NAME"], "kind": parameters.get("KIND", "hold"),
                         "clock": parameters.get("CLOCK", "clk_core"), "width": int(parameters["WIDTH"]),
                         "enable": ports["enable"], "value": ports["value"]})
    return macros, locals_, counters


REFERENCE = re.compile(r"`(\w+)((?:\.\w+(?:\[[^\]]*\])*)+)")
LOCAL = re.compile(r"(?<![`.\w'])([A-Za-z_]\w*)\b(?!\s*\()")


class Translator:
    """Bench expressions in the names of one unit of the core."""

    def __init__(self, design, settings, macros, locals_):
        self.design = design
        self.core = settings["core"]
        self.root = settings["bench_root"]
        self.macros = macros
        self.locals = locals_

    def expand(self, text, depth=0):
        """Replace the bench's own signals by what they stand for."""
        if depth > 8:
            fail(f"bench signals nest too deep in {text}")

        def local(match):
            name = match.group(1)
            if name in self.locals:
                return "(" + self.expand(self.locals[name], depth + 1) + ")"
            return name
        parts = re.split(r"(`\w+(?:\.\w+(?:\[[^\]]*\])*)+|\d*'[sS]?[bBhHdD][0-9a-fA-F_xXzZ]+)", text)
        return "".join(part if index % 2 else LOCAL.sub(local, part) for index, part in enumerate(parts))

    def split(self, macro, chain):
        """Instance path below the core and the signal, for a macro reference."""
        if macro not in self.macros:
            fail(f"unknown macro `{macro}")
        full = self.macros[macro] + chain
        if not full.startswith(self.root):
            fail(f"{full} is not below {self.root}")
        parts = [part for part in full[len(self.root):].split(".") if part]
        path = []
        while parts and re.fullmatch(r"u_\w+", parts[0]):
            path.append(parts.pop(0))
        return tuple(path), ".".join(parts)

    def references(self, text):
        return [(match, self.split(match.group(1), match.group(2))) for match in REFERENCE.finditer(text)]

    def driver(self, path, signal):
        """Register behind a net of a module: the output of an instance that drives it, or the net."""
        base = re.match(r"\w+", signal).group(0)
        module = self.design.module_at(self.core, path)
        for instance in re.findall(r"\b(u_\w+)\s*\(", self.design.module_text(module)):
            child, _, connections = self.design.instance(module, instance)
            for port, net in connections.items():
                if net == base and self.design.ports(child).get(port) == "output":
                    return self.driver(path + (instance,), port + signal[len(base):])
        return path, signal

    def down(self, path, signal, unit):
        """A signal of an enclosing module, as the unit's port that it reaches."""
        base = re.match(r"\w+", signal).group(0)
        module = self.design.module_at(self.core, path)
        for instance in unit[len(path):]:
            child, _, connections = self.design.instance(module, instance)
            ports = [port for port, net in connections.items() if net == base]
            if len(ports) != 1:
                fail(f"{'.'.join(path + (base,))} reaches {instance} on {len(ports)} ports, not one")
            base = ports[0]
            module = child
        return base + signal[len(re.match(r"\w+", signal).group(0)):]

    def registers(self, value):
        items = [item.strip() for item in value.strip().strip("{}").split(",")]
        found = []
        for item in items:
            match = REFERENCE.fullmatch(item)
            if not match:
                fail(f"value item {item} is not one signal")
            found.append(self.driver(*self.split(match.group(1), match.group(2))))
        paths = {path for path, _ in found}
        unit = os.path.commonprefix([list(path) for path in paths])
        unit = tuple(unit)
        names = [".".join(path[len(unit):] + (signal,)) for path, signal in found]
        return unit, names

    def enable(self, text, unit):
        expanded = self.expand(text)
        result = []
        position = 0
        for match, (path, signal) in self.references(expanded):
            result.append(expanded[position:match.start()])
            if path[:len(unit)] == unit:
                result.append(".".join(path[len(unit):] + (signal,)))
            elif unit[:len(path)] == path:
                result.append(self.down(path, signal, unit))
            else:
                fail(f"{match.group(0)} lies outside unit {'.'.join(unit)}")
            position = match.end()
        result.append(expanded[position:])
        text = squeeze("".join(result))
        left = re.findall(r"`\w+", text)
        if left:
            fail(f"enable {text} keeps {left}")
        return text


def parameters_of(design, core, unit):
    """Parameter values of the unit's instance, through its enclosing modules' defaults."""
    module = core
    values = {}
    for instance in unit:
        child, given, _ = design.instance(module, instance)
        values = {}
        for name, value in given.items():
            if not re.fullmatch(r"\d+", value):
                resolved = design.parameter_default(module, value)
                if resolved is None or not re.fullmatch(r"\d+", resolved):
                    fail(f"parameter {name} of {instance} is {value}, which has no number")
                value = resolved
            values[name] = value
        module = child
    return module, values


def build(settings, source):
    design = Design(source)
    constants = {name: entry["value"] for name, entry in settings["bench_constants"].items()}
    macros, locals_, counters = read_bench(settings["bench"], constants)
    translator = Translator(design, settings, macros, locals_)
    groups = []
    skipped = []
    for counter in counters:
        reason = settings["out_of_scope"].get(counter["name"]) or settings["kinds_out_of_scope"].get(counter["kind"])
        if "macro" in counter and not reason:
            fail(f"group {counter['name']} of kind {counter['kind']} is written by macro {counter['macro']}, "
                 f"which the proofs do not read")
        if reason:
            skipped.append({"name": counter["name"], "kind": counter["kind"], "reason": reason})
            continue
        unit, registers = translator.registers(counter["value"])
        key = ".".join(unit)
        if key not in settings["units"]:
            fail(f"group {counter['name']}: unit {key} has no entry in {SETTINGS}")
        module, parameters = parameters_of(design, settings["core"], unit)
        group = {
            "name": counter["name"],
            "unit": key,
            "module": module,
            "parameters": parameters,
            "registers": registers,
            "width": counter["width"],
            "enable": translator.enable(counter["enable"], unit),
            "bench_clock": counter["clock"],
            "bench_enable": counter["enable"],
            "bench_value": counter["value"],
        }
        extra = settings["groups"].get(counter["name"], {})
        for field in ("invariant", "widened"):
            if field in extra:
                group[field] = extra[field]
        groups.append(group)
    unknown = set(settings["groups"]) - {group["name"] for group in groups}
    if unknown:
        fail(f"settings name groups that the bench has not as hold groups: {sorted(unknown)}")
    units = {key: settings["units"][key] for key in dict.fromkeys(group["unit"] for group in groups)}
    return {"generated_by": GENERATED_BY, "bench": settings["bench"], "source": source,
            "units": units, "groups": groups, "out_of_scope": skipped}


# sources of one unit with the proof's nets added

def insert_lines(module_text, lines, ports):
    """The module with nets before endmodule and outputs at the head of its port list."""
    header = re.match(r"\s*module\s+\w+\s*", module_text).end()
    if module_text[header:].startswith("#"):
        header = balanced(module_text, module_text.index("(", header))
    open_at = module_text.index("(", header)
    text = module_text[:open_at + 1] + "".join(f"\n  output logic {port}," for port in ports) + module_text[open_at + 1:]
    return text + "\n" + "\n".join(lines) + "\n\n"


def proof_nets(group, enable=None, tied=False):
    """Nets that one group's proof adds to its unit, and the outputs among them."""
    name = group["name"]
    enable = enable or group["enable"]
    lines = [f"  (* keep *) logic {PREFIX}_enable_{name};",
             f"  assign {PREFIX}_enable_{name} = {enable};"]
    ports = []
    if "widened" in group:
        lines += [f"  (* keep *) logic {PREFIX}_widened_{name};",
                  f"  assign {PREFIX}_widened_{name} = ({enable}) | ({group['widened']['term']});"]
    if "invariant" in group:
        invariant = group["invariant"]["expression"]
        ports.append(f"{PREFIX}_invariant_{name}")
        value = "1'b1" if tied else invariant
        lines += [f"  assign {PREFIX}_invariant_{name} = {value};",
                  f"  (* keep *) logic {PREFIX}_assumed_{name};",
                  f"  assign {PREFIX}_assumed_{name} = ({enable}) | ~({invariant});"]
    return lines, ports


def prepare(listing, unit, out, case=None):
    groups = [group for group in listing["groups"] if group["unit"] == unit]
    if not groups:
        fail(f"no group in unit {unit}")
    enables = {}
    if case:
        groups = [dict(group) for group in groups if group["name"] == case["group"]]
        if not groups:
            fail(f"case names group {case['group']}, which is not in unit {unit}")
        enables[case["group"]] = case["enable"]
        if "invariant" in case:
            groups[0]["invariant"] = {"expression": case["invariant"]}
        if "widened" in case:
            groups[0]["widened"] = {"term": case["widened"]}
    source = listing["source"]
    design = Design(source)
    module = groups[0]["module"]
    unit_file = design.files[module]
    settings = {"unit": unit, "module": module, "parameters": groups[0]["parameters"],
                **listing["units"][unit], "groups": []}
    for side in ("proof", "tied"):
        lines = []
        ports = []
        for group in groups:
            more_lines, more_ports = proof_nets(group, enables.get(group["name"]), tied=side == "tied")
            lines += more_lines
            ports += more_ports
        if side == "tied" and not ports:
            continue
        text = open(os.path.join(source, unit_file)).read()
        start = re.search(rf"^\s*module\s+{module}\b", text, re.M).start()
        end = text.index("endmodule", start)
        text = text[:start] + insert_lines(text[start:end], lines, ports) + text[end:]
        folder = os.path.join(out, side)
        os.makedirs(folder, exist_ok=True)
        open(os.path.join(folder, unit_file), "w").write(text)
        files = [os.path.join(folder, unit_file)] + [os.path.join(source, name) for name in sorted(set(design.files.values()))
                                                     if name != unit_file]
        open(os.path.join(out, f"{side}.f"), "w").write("\n".join(os.path.abspath(path) for path in files) + "\n")
        settings[f"{side}_files"] = f"{side}.f"
    for group in groups:
        entry = {"name": group["name"], "registers": group["registers"], "bench_width": group["width"],
                 "enable": enables.get(group["name"], group["enable"]),
                 "selects": [{"claim": "every state", "net": f"{PREFIX}_enable_{group['name']}", "enable": enables.get(group["name"], group["enable"])}]}
        if "widened" in group:
            entry["selects"].append({"claim": "every state, widened", "net": f"{PREFIX}_widened_{group['name']}",
                                     "enable": f"({entry['enable']}) | ({group['widened']['term']})"})
        if "invariant" in group:
            entry["selects"].append({"claim": "reachable states", "net": f"{PREFIX}_assumed_{group['name']}",
                                     "enable": entry["enable"], "invariant": group["invariant"]["expression"],
                                     "invariant_port": f"{PREFIX}_invariant_{group['name']}"})
        settings["groups"].append(entry)
    json.dump(settings, open(os.path.join(out, "unit.json"), "w"), indent=2)
    print(f"hold groups: unit {unit} ({module}), {len(groups)} groups, sources in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check", "units", "prepare"])
    parser.add_argument("--source", help="RTL folder of release 1.3")
    parser.add_argument("--unit")
    parser.add_argument("--out")
    parser.add_argument("--case", help="a bad case of tests/cases/hold_proofs")
    parser.add_argument("--bench", help="another copy of the duty bench, for check")
    args = parser.parse_args()
    settings = json.load(open(SETTINGS))
    if args.bench:
        settings["bench"] = args.bench

    if args.action in ("write", "check"):
        if not args.source:
            fail("--source is needed")
        listing = build(settings, args.source)
        listing["bench"] = BENCH
        text = json.dumps(listing, indent=2) + "\n"
        if args.action == "write":
            open(LIST, "w").write(text)
            print(f"hold groups: {len(listing['groups'])} groups written to {LIST}")
            return
        if not os.path.exists(LIST) or open(LIST).read() != text:
            fail(f"{LIST} differs from the bench and the settings; run groups.py write and read the change")
        print(f"hold groups: {len(listing['groups'])} hold groups, {len(listing['out_of_scope'])} out of scope, "
              f"list equal to {BENCH}")
        return

    listing = json.load(open(LIST))
    if args.action == "units":
        units = []
        for group in listing["groups"]:
            if group["unit"] not in units:
                units.append(group["unit"])
        print(" ".join(units))
        return

    case = None
    if args.case:
        case = json.load(open(args.case))
        group = next((entry for entry in listing["groups"] if entry["name"] == case["group"]), None)
        if group is None:
            fail(f"case {args.case} names no hold group")
        constants = {name: entry["value"] for name, entry in settings["bench_constants"].items()}
        constants.update(case.get("bench_constants", {}))
        macros, locals_, _ = read_bench(settings["bench"], constants)
        translator = Translator(Design(listing["source"]), settings, macros, locals_)
        case["enable"] = translator.enable(group["bench_enable"], tuple(group["unit"].split(".")))
        changes = [f"enable {case['enable']}"]
        for field in ("invariant", "widened"):
            if field in case:
                changes.append(f"{field} {case[field]}")
        print(f"hold groups: case {case['name']}: {group['name']} with {', '.join(changes)}")
    prepare(listing, args.unit, args.out, case)


if __name__ == "__main__":
    main()
