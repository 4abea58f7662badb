#!/usr/bin/env python3
"""Hold proofs of release 1.3's flop groups"""
import json
import os
import re
import subprocess
import sys
import time

FLOPS = ("$adff", "$dff")
GATE_CELL = "sg13g2_slgcp_1"


def fail(message):
    sys.exit(f"hold proof: {message}")


def plain(name):
    """A name of the reference as the RTL writes it."""
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


def pin(block, name):
    for line in block:
        match = re.match(rf"\s*\.{name}\((.*)\),?$", line)
        if match:
            return match.group(1)
    return None


def cells(lines):
    """Cell blocks of the reference: (first line, last line, type, name)."""
    found = []
    index = 0
    while index < len(lines):
        match = re.match(r"^  (\\\$\w+|\w+)\s+(#\(|\S.*\()$", lines[index])
        if match and match.group(1) not in ("wire", "input", "output", "inout", "assign", "reg"):
            end = index
            while lines[end] != "  );":
                end += 1
            header = lines[index] if match.group(2) != "#(" else next(
                line for line in lines[index:end] if line.startswith("  ) "))
            name = re.match(r"^\s*\)?\s*(?:\\?\$?\w+\s+)?(\\\S+|\S+)\s*\($", header)
            found.append((index, end, match.group(1).lstrip("\\"), name.group(1) if name else "?"))
            index = end + 1
        else:
            index += 1
    return found


def normalize(reference):
    """Split each register whose word does not start at bit 0 into one cell a bit."""
    # The checker found no partners in the netlist for the bits of such a
    # word (stage[8:1]), where the netlist names each bit by its index.
    lines = open(reference).read().split("\n")
    ranges = {}
    for line in lines:
        match = re.match(r"^  (?:wire|input|output|reg) \[(\d+):(\d+)\] (\\\S+ |\S+);$", line)
        if match:
            ranges[plain(match.group(3))] = (int(match.group(1)), int(match.group(2)))
    declarations = []
    result = []
    index = 0
    split = 0
    for start, end, kind, cell in cells(lines):
        result += lines[index:start]
        block = lines[start:end + 1]
        index = end + 1
        q = pin(block, "Q") if kind in FLOPS else None
        if q is None or ranges.get(plain(q), (0, 0))[1] == 0 or not re.fullmatch(r"\\?\S+ ?", q):
            result += block
            continue
        high, low = ranges[plain(q)]
        split += 1
        data = f"hold_proof_bits{split}"
        declarations.append(f"  wire [{high - low}:0] {data};")
        result += [f"  assign {data} = {pin(block, 'D')};"]
        for bit in range(high - low + 1):
            for line in block:
                if re.match(r"\s*\.WIDTH\(", line):
                    line = "    .WIDTH(32'd1)" + ("," if line.rstrip().endswith(",") else "")
                elif re.match(r"\s*\.ARST_VALUE\(", line):
                    value = re.search(r"\.ARST_VALUE\((\d+)'([bhd])([0-9a-fA-F]+)\)", line)
                    number = int(value.group(3), {"b": 2, "h": 16, "d": 10}[value.group(2)])
                    line = f"    .ARST_VALUE(1'h{(number >> bit) & 1})" + ("," if line.rstrip().endswith(",") else "")
                elif re.match(r"\s*\.D\(", line):
                    line = f"    .D({data}[{bit}]),"
                elif re.match(r"\s*\.Q\(", line):
                    line = f"    .Q({q.rstrip()}[{low + bit}])"
                elif line.startswith("  ) "):
                    line = line.replace(cell, f"{cell.rstrip()}_{low + bit}" if not cell.startswith("\\") else
                                        f"{cell.rstrip()}_{low + bit} ")
                result.append(line)
    result += lines[index:]
    if split:
        first = cells(result)[0][0]
        result = result[:first] + declarations + result[first:]
        open(reference, "w").write("\n".join(result))
        print(f"reference: {split} registers split into one cell a bit")


def held(original, unit_file, group_name, select_index, out):
    """Copy of the reference whose group registers load only where the select is true."""
    unit = json.load(open(unit_file))
    group = next(entry for entry in unit["groups"] if entry["name"] == group_name)
    claim = group["selects"][int(select_index)]["claim"]
    select = group["selects"][int(select_index)]["net"]
    lines = open(original).read().split("\n")
    if not any(re.match(rf"^  wire (\[[^\]]*\] )?{re.escape(select)};$", line) for line in lines):
        fail(f"the reference has no net {select}")
    gates = {}
    for start, end, kind, _ in cells(lines):
        if kind == GATE_CELL:
            block = lines[start:end + 1]
            gates[plain(pin(block, "GCLK"))] = {pin_name: pin(block, pin_name) for pin_name in ("CLK", "GATE", "SCE")}
    wanted = set(group["registers"])
    found = set()
    declarations = []
    added = []
    edits = {}
    moved = []
    count = 0
    bits = 0
    for start, end, kind, _ in cells(lines):
        if kind not in FLOPS:
            continue
        block = lines[start:end + 1]
        q = pin(block, "Q")
        if plain(q) not in wanted:
            continue
        found.add(plain(q))
        count += 1
        width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", "\n".join(block)).group(1))
        bits += width
        data = pin(block, "D")
        clock = pin(block, "CLK")
        gate = gates.get(plain(clock))
        if gate:
            moved.append(plain(q))
        net = f"hold_proof_d{count}"
        declarations.append(f"  wire [{width - 1}:0] {net};")
        if gate:
            # A register behind a clock gate loads where the gate is open. It
            # moves to the gate's clock with that enable as a multiplexer.
            declarations += [f"  wire hold_proof_open{count};", f"  wire [{width - 1}:0] hold_proof_gated{count};"]
            added += ["  \\$or  #(", "    .A_SIGNED(32'd0),", "    .A_WIDTH(32'd1),", "    .B_SIGNED(32'd0),",
                      "    .B_WIDTH(32'd1),", "    .Y_WIDTH(32'd1)", f"  ) hold_proof_or{count} (",
                      f"    .A({gate['GATE']}),", f"    .B({gate['SCE']}),", f"    .Y(hold_proof_open{count})", "  );",
                      "  \\$mux  #(", f"    .WIDTH(32'd{width})", f"  ) hold_proof_gate{count} (", f"    .A({q}),",
                      f"    .B({data}),", f"    .S(hold_proof_open{count}),", f"    .Y(hold_proof_gated{count})", "  );"]
            data = f"hold_proof_gated{count}"
        added += ["  \\$mux  #(", f"    .WIDTH(32'd{width})", f"  ) hold_proof_mux{count} (", f"    .A({q}),",
                  f"    .B({data}),", f"    .S({select}),", f"    .Y({net})", "  );"]
        for offset, line in enumerate(block):
            if re.match(r"\s*\.D\(", line):
                edits[start + offset] = re.sub(r"\.D\(.*\)", f".D({net})", line)
            if gate and re.match(r"\s*\.CLK\(", line):
                edits[start + offset] = re.sub(r"\.CLK\(.*\)", f".CLK({gate['CLK']})", line)
    missing = wanted - found
    if missing:
        fail(f"no register of the reference holds {sorted(missing)}")
    result = [edits.get(index, line) for index, line in enumerate(lines)]
    first_cell = cells(result)[0][0]
    end = max(index for index, line in enumerate(result) if line.startswith("endmodule"))
    result = result[:first_cell] + declarations + result[first_cell:end] + added + result[end:]
    open(out, "w").write("\n".join(result))
    print(f"held copy {group_name}, {claim}: {count} register cells behind {select}"
          + (f", {len(moved)} of them moved from a clock gate to its clock" if moved else ""))
    return bool(moved), bits


def job(golden, unit, name, kind, library):
    """eqcheck job: paired registers for a hold, the unit from reset for an invariant."""
    lines = ["input_paths:", f"  - ['{golden}', 'in/original.v.boxes']",
             f"  - ['in/{'tied' if kind == 'invariant' else 'netlist'}.gates.v', 'in/original.v.boxes']",
             f"verilog_design1_top: '{unit['module']}'", f"verilog_design2_top: '{unit['module']}'",
             f"liberty_files: ['{library}']", "coarse_cells: true", "fine_cells: both", "golden_x: free",
             f"clock: [{', '.join(repr(clock) for clock in unit['clocks'])}]"]
    if kind == "invariant":
        lines += ["mode: reset", f"reset: {{{', '.join(f'{reset}: 0' for reset in unit['resets'])}}}",
                  "reset_cycles: 2"]
    else:
        lines += ["registers: paired"]
        if kind == "gated":
            lines += ["clock_gates: as_enables"]
    if unit.get("constants"):
        lines += [f"constants: {{{', '.join(f'{port}: {value}' for port, value in unit['constants'].items())}}}"]
    if len(unit["clocks"]) > 1:
        lines += ["control_rule: off"]
    lines += [f"threads: {environment('HOLD_THREADS', '4')}", "budget_wall_s: 900",
              f"report_json: {name}-report.json", f"log_file: {name}.log", f"trace_vcd: {name}.vcd"]
    return "\n".join(lines) + "\n"


def registers_of(reference):
    """Cell name to register name, for the flops of a reference."""
    lines = open(reference).read().split("\n")
    names = {}
    for start, end, kind, cell in cells(lines):
        if kind in FLOPS:
            names[plain(cell)] = plain(pin(lines[start:end + 1], "Q"))
    return names


def explain(report_file, reference, limit=4):
    """The points that differ, with the register values and inputs that make them differ."""
    report = json.load(open(report_file))
    print(f"  {report.get('why', 'no reason given')}")
    names = registers_of(reference)
    failing = (report.get("diagnosis") or {}).get("failing") or []
    if not failing:
        print("  the report names no failing point")
        return
    for point in failing[:limit]:
        cell, _, what = point["golden"].rpartition(":")
        cell_name, _, bit = cell.partition("[")
        register = names.get(plain(cell_name), cell_name)
        golden, candidate = point.get("values", ["?", "?"])
        print(f"  {register}[{bit.rstrip(']') or 0}] {what}: the RTL gives {candidate} where the held copy keeps {golden}, with")
        words = {}
        for leaf, value in sorted(point.get("leaves", {}).items()):
            net, _, _ = leaf.rpartition(":") if leaf.endswith(":q") else (leaf, "", "")
            base, _, index = net.partition("[")
            base = names.get(plain(base), plain(base))
            words.setdefault(base, {})[int(index.rstrip("]") or 0)] = value
        for base, bits in sorted(words.items()):
            value = sum(bit_value << position for position, bit_value in bits.items())
            if len(bits) == 1:
                print(f"    {base}[{min(bits)}] = {value >> min(bits)}")
            elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
                print(f"    {base}[{max(bits)}:{min(bits)}] = 0x{value >> min(bits):x}")
            else:
                print(f"    {base} bits {sorted(bits)} = 0x{value:x}")
    if len(failing) > limit:
        print(f"  and {len(failing) - limit} more points")


def environment(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        fail(f"{name} is not set")
    return value


class Unit:
    """One unit's reference and netlist, and the jobs of its groups."""

    def __init__(self, unit_name, case_file):
        self.gatesyn = environment("GATESYN", "gatesyn")
        self.eqcheck = environment("EQCHECK", "eqcheck")
        self.python = environment("PYTHON", sys.executable)
        self.threads = environment("HOLD_THREADS", "4")
        self.library = environment("HOLD_LIB")
        folder = environment("HOLD_DIR", "build/hold_proofs")
        self.case = json.load(open(case_file)) if case_file else None
        # The checker refuses a path through a symbolic link, and build/ is one.
        os.makedirs(folder, exist_ok=True)
        self.out = os.path.join(os.path.realpath(folder), self.case["name"] if self.case else unit_name)
        subprocess.run(["rm", "-rf", self.out], check=True)
        os.makedirs(os.path.join(self.out, "in"))
        command = [self.python, "tests/proofs/hold/groups.py", "prepare", "--unit", unit_name, "--out", self.out]
        if case_file:
            command += ["--case", case_file]
        if subprocess.run(command).returncode != 0:
            fail(f"{unit_name}: no sources")
        self.file = os.path.join(self.out, "unit.json")
        self.settings = json.load(open(self.file))
        self.name = unit_name

    def tool(self, label, command, variables):
        log = os.path.join(self.out, f"{label}.log")
        start = time.time()
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    cwd=self.out, env={**os.environ, **variables}).returncode
        if status != 0:
            print(open(log).read()[-2000:])
            print(f"hold proof {self.name}: {label} ended with exit {status}, FAIL")
        return status == 0, time.time() - start

    def build(self):
        module = self.settings["module"]
        parameters = self.settings["parameters"]
        reference = [self.gatesyn, "ref", "--top", module, "--lib", self.library, "--threads", self.threads]
        reference += [word for name, value in parameters.items() for word in ("-G", f"{name}={value}")]
        steps = [("reference", reference + ["-o", "in/original.v", "-f", "proof.f"], {})]
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_proofs_synth.tcl")
        sides = [("synthesis", "proof.f", "netlist")]
        if "tied_files" in self.settings:
            sides.append(("tied_synthesis", "tied.f", "tied"))
        for label, files, netlist in sides:
            steps.append((label, [self.gatesyn, script], {
                "HOLD_UNIT_DIR": self.out, "HOLD_TOP": module, "HOLD_THREADS": self.threads,
                "HOLD_LIB": self.library, "HOLD_FILES": files, "HOLD_NETLIST": f"{netlist}.gates.v",
                "HOLD_PARAMETERS": " ".join(f"{name} {value}" for name, value in parameters.items())}))
        seconds = 0.0
        for label, command, variables in steps:
            done, spent = self.tool(label, command, variables)
            seconds += spent
            if not done:
                return False, seconds
        normalize(os.path.join(self.out, "in/original.v"))
        return True, seconds

    def check(self, job_name, golden, kind):
        with open(os.path.join(self.out, f"{job_name}.yaml"), "w") as output:
            output.write(job(golden, self.settings, job_name, kind, self.library))
        start = time.time()
        with open(os.path.join(self.out, f"{job_name}.out"), "w") as output:
            status = subprocess.run([self.eqcheck, "--config", f"{job_name}.yaml"], stdout=output,
                                    stderr=subprocess.STDOUT, cwd=self.out).returncode
        seconds = time.time() - start
        verdicts = re.findall(r"Verdict: (.*)", open(os.path.join(self.out, f"{job_name}.out")).read())
        verdict = verdicts[-1] if verdicts else "no verdict"
        # A point that differs in some state, where no run from power-up to
        # that state was found, ends as no answer. The state still refutes a
        # claim made for every state.
        if status == 2 and kind != "invariant":
            report_file = os.path.join(self.out, f"{job_name}-report.json")
            failing = (json.load(open(report_file)).get("diagnosis") or {}).get("failing") if os.path.exists(
                report_file) else None
            if failing:
                status = 1
                verdict = "refuted in a state that no run from power-up was found to reach; " + verdict
        return status, seconds, verdict


def run(unit_name, case_file=None, summary=False):
    """Every group of one unit, or one bad case: 1 on any group that is not proved, or the count."""
    unit = Unit(unit_name, case_file)
    groups = unit.settings["groups"]
    built, seconds = unit.build()
    if built:
        status, spent, verdict = unit.check("link", "in/original.v", "link")
        seconds += spent
        print(f"unit {unit_name}: netlist against the RTL, register by register: {verdict.split(':')[0]}, "
              f"{seconds:.1f} s with synthesis")
        if status == 1:
            explain(os.path.join(unit.out, "link-report.json"), os.path.join(unit.out, "in/original.v"))
    if not built or status != 0:
        for group in groups:
            print(f"hold proof {group['name']}: FAIL, undecided: the unit's netlist is not proved equal to its RTL")
        return len(groups) if summary else 1

    failed = []
    for group in groups:
        results = []
        for index, select in enumerate(group["selects"]):
            golden = f"in/held_{group['name']}_{index}.v"
            moved, bits = held(os.path.join(unit.out, "in/original.v"), unit.file, group["name"], index,
                               os.path.join(unit.out, golden))
            job_name = f"{group['name']}-{index}"
            status, spent, verdict = unit.check(job_name, golden, "gated" if moved else "hold")
            entry = {"claim": select["claim"], "status": status, "seconds": spent, "select": select, "bits": bits}
            if status == 1:
                explain(os.path.join(unit.out, f"{job_name}-report.json"), os.path.join(unit.out, golden))
            elif status != 0:
                print(f"  {select['claim']}: exit {status}: {verdict[:160]}")
            if "invariant" in select and status == 0:
                status, spent, verdict = unit.check(f"{group['name']}-invariant", "in/original.v", "invariant")
                entry.update({"invariant_status": status, "invariant_seconds": spent})
                if status == 1:
                    print(f"  invariant {select['invariant']} breaks from reset: {verdict[:160]}")
                elif status != 0:
                    print(f"  invariant {select['invariant']}: exit {status}: {verdict[:160]}")
            results.append(entry)
        failed += report(group, results, unit.case)
    return len(failed) if summary else (1 if failed else 0)


def report(group, results, case):
    """One line for the group; the names of groups that are not proved."""
    total = sum(entry["seconds"] + entry.get("invariant_seconds", 0.0) for entry in results)
    bits = f"{results[0]['bits']} bits in {len(group['registers'])} registers"
    first = results[0]
    passed = first["status"] == 0
    text = "every state"
    reachable = next((entry for entry in results if "invariant" in entry["select"]), None)
    if not passed and reachable and reachable["status"] == 0 and reachable.get("invariant_status") == 0:
        passed = True
        text = f"reachable states, with invariant {reachable['select']['invariant']} proved from reset"
    widened = next((entry for entry in results if entry["claim"].endswith("widened")), None)
    if passed:
        line = f"PASS, {text}"
    else:
        undecided = any(entry["status"] not in (0, 1) for entry in results)
        line = "FAIL, undecided" if undecided else "FAIL, changes with its enable low"
        if widened:
            line += f"; widened enable {'PASS' if widened['status'] == 0 else 'FAIL'}: {widened['select']['enable']}"
    print(f"hold proof {group['name']}: {line} ({bits}, enable {group['enable']}, {total:.1f} s)")
    if results[0]["bits"] > group["bench_width"]:
        print(f"  note: the duty bench's counter is {group['bench_width']} bits wide and drops the top "
              f"{results[0]['bits'] - group['bench_width']} of these {results[0]['bits']}")
    elif results[0]["bits"] < group["bench_width"]:
        print(f"  note: the duty bench's counter is {group['bench_width']} bits wide for {results[0]['bits']} bits")
    if case:
        # every claim that the group makes must be refuted, none left open
        decided = all(entry["status"] in (0, 1) and entry.get("invariant_status", 0) in (0, 1) for entry in results)
        held_claims = [entry["claim"] for entry in results
                       if entry["status"] == 0 and entry.get("invariant_status", 0) == 0]
        if decided and not held_claims:
            print(f"case {case['name']}: PASS, every claim of the group is refuted as it must be")
            return []
        reason = f"{', '.join(held_claims)} still proved" if held_claims else "a job gave no answer"
        print(f"case {case['name']}: FAIL, {reason}")
        return [group["name"]]
    return [] if passed else [group["name"]]


def every_unit():
    """Every unit's groups, one line each, and the count."""
    start = time.time()
    units = subprocess.run([environment("PYTHON", sys.executable), "tests/proofs/hold/groups.py", "units"],
                           capture_output=True, text=True, check=True).stdout.split()
    failed = 0
    for unit_name in units:
        failed += run(unit_name, summary=True)
        sys.stdout.flush()
    listing = json.load(open("tests/proofs/hold/groups.json"))
    total = len(listing["groups"])
    print(f"hold-proofs: {total} hold groups in {len(units)} units, {len(listing['out_of_scope'])} groups out of "
          f"scope, {time.time() - start:.0f} s")
    print(f"hold-proofs: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


def every_case(cases):
    """Each bad case must make its group's proof fail."""
    listing = json.load(open("tests/proofs/hold/groups.json"))
    units = {group["name"]: group["unit"] for group in listing["groups"]}
    failed = 0
    for case_file in cases:
        case = json.load(open(case_file))
        print(f"test-hold-proofs: {case_file}: {case['change']}", flush=True)
        failed += 1 if run(units[case["group"]], case_file) else 0
    print(f"test-hold-proofs: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    action, words = (sys.argv[1], sys.argv[2:]) if len(sys.argv) > 1 else ("", [])
    if action == "explain" and len(words) == 2:
        explain(*words)
    elif action == "run" and len(words) in (1, 2):
        sys.exit(run(*words))
    elif action == "all" and not words:
        sys.exit(every_unit())
    elif action == "cases" and words:
        sys.exit(every_case(words))
    else:
        sys.exit("usage: hold_proofs.py all | run UNIT [CASE.json] | cases CASE.json.. | explain REPORT.json REFERENCE.v")


if __name__ == "__main__":
    main()
