#!/usr/bin/env python3
"""Power of a signed-off layout by unit, clock tree and pad bank."""
import argparse
import collections
import math
import os
import re
import sys

# sign-off's split: macros and pads by cell, then its own sequential and clock groups
BOARD_LOAD = 8e-12
IO_VOLTAGE = 3.3
CORE_PERIOD = 10e-9

# pad banks by die side, as the plan places them
BANKS = {"east": "RF DAC", "south": "ADC", "west": "envelope DAC and baseband", "north": "control"}

# Flop groups that a clock gate could take, by register name. Kinds and
# duties come from the enable counters; "stages" is the number of gates a
# pipeline group needs, one per register stage.
GROUPS = [
    ("reg_ctrl", r"u_reg_file\.cfg_(run|correct_en|estimate_en|loop_en|mute)$", 1),
    ("reg_soft_reset", r"u_reg_file\.cfg_(link|fb)_reset$", 1),
    ("reg_irq_enable", r"u_reg_file\.irq_enable$", 1),
    ("reg_rate_step", r"u_reg_file\.cfg_step$", 1),
    ("reg_rate_loop", r"u_reg_file\.cfg_(loop_kp|loop_ki|fill_target)$", 1),
    ("reg_carrier_w", r"u_reg_file\.cfg_carrier_w$", 1),
    ("reg_fb_phase", r"u_reg_file\.cfg_fb_phase$", 1),
    ("reg_env_delay", r"u_reg_file\.cfg_env_delay$", 1),
    ("reg_ramp_step", r"u_reg_file\.cfg_ramp_step$", 1),
    ("reg_loop_delay", r"u_reg_file\.cfg_loop_delay$", 1),
    ("reg_est_cfg", r"u_reg_file\.cfg_(mu|min_count)$", 1),
    ("reg_capture", r"u_reg_file\.cfg_cap_(ref|fb)_sel$", 1),
    ("reg_sample_count", r"u_reg_file\.sample_count$", 1),
    ("reg_sticky", r"u_reg_file\.sticky_(low|high)$", 1),
    ("reg_request", r"u_reg_file\.held_(write|addr)$", 1),
    ("reg_data_word", r"u_reg_file\.data_word$", 1),
    ("spi_frame", r"u_spi_slave\.(shift|bit_count|is_write|is_read)$", 1),
    ("spi_request", r"u_spi_slave\.(req_addr|req_write|req_wdata|req_toggle)$", 1),
    ("link_rx_shift", r"u_link_rx\.shift_[iq]$", 1),
    ("link_fifo_read", r"u_link_fifo\.(rd_bin|rd_gray)$", 1),
    ("adc_fifo_read", r"u_adc_fifo\.(rd_bin|rd_gray)$", 1),
    ("interp_acc", r"u_interpolator\.acc$", 1),
    ("interp_ahead", r"u_interpolator\.ahead_[iq]$", 1),
    ("interp_multiply", r"u_interpolator\.(mul_a|mul_b|product|coeff)$", 1),
    ("interp_sums", r"u_interpolator\.(sum_i|sum_q|negative)$", 1),
    ("interp_out", r"u_interpolator\.(out_i|out_q|slot_ran)$", 1),
    ("rate_error", r"u_rate_loop\.error$", 1),
    ("rate_integ", r"u_rate_loop\.integ$", 1),
    ("rate_step", r"u_rate_loop\.step_now$", 1),
    ("rate_shift_sum", r"u_rate_loop\.(shifted|sum)$", 2),
    ("fwd_polar_stage", r"u_fwd_polar\.(fold_[xyz]|fold_zero|g_pair\..*|gain_high|gain_low|z_hold|zero_hold|out_mag|out_phase)$", 10),
    ("fwd_unwrap", r"u_fwd_unwrap\.(out_mag|out_phase)$", 1),
    ("polar_filter_multiply", r"u_polar_filter\.(mul_a|mul_b|product|acc)$", 1),
    ("polar_filter_out", r"u_polar_filter\.(out_mag|out_phase)$", 2),
    ("pc_sample", r"u_precorrector\.(magnitude|phase_in)$", 1),
    ("pc_address", r"u_precorrector\.address$", 1),
    ("pc_table_data", r"u_precorrector\.table[01]_data$", 1),
    ("pc_entry_low", r"u_precorrector\.entry_low$", 1),
    ("pc_product", r"u_precorrector\.product$", 1),
    ("pc_gain", r"u_precorrector\.gain$", 1),
    ("pc_correction", r"u_precorrector\.correction$", 1),
    ("pc_partial", r"u_precorrector\.partial$", 1),
    ("pc_out", r"u_precorrector\.(out_env|out_phase)$", 1),
    ("ed_sample", r"u_envelope_delay\.(newest|fraction|zero_delay)$", 1),
    ("ed_address", r"u_envelope_delay\.address$", 1),
    ("ed_pointer", r"u_envelope_delay\.(write_pointer|filled)$", 1),
    ("ed_read_data", r"u_envelope_delay\.read_data$", 1),
    ("ed_tap0", r"u_envelope_delay\.tap0$", 1),
    ("ed_delayed", r"u_envelope_delay\.delayed$", 1),
    ("ed_gain_code", r"u_envelope_delay\.(gain|code)$", 1),
    ("ed_multiplicand", r"u_envelope_delay\.(multiplicand|multiplicand_triple)$", 1),
    ("ed_serial", r"u_envelope_delay\.(digits|accumulator)$", 1),
    ("fb_front", r"u_feedback_demod\.(nco|angle|raw_sample)$", 1),
    ("fb_cic_combs", r"u_cic\.(comb[1-4]_(now|other)|middle)$", 1),
    ("fb_image_ring", r"u_filter\.(ring|product|sum_now|sum_other)$", 1),
    ("fb_polar_stage", r"u_feedback_demod\.u_polar\.(fold_[xyz]|fold_zero|g_pair\..*|gain_high|gain_low|z_hold|zero_hold|out_mag|out_phase)$", 10),
    ("rd_counters", r"u_reference_delay\.(ref_phase_count|write_address|sample_count|sample_count_wrapped|lag)$", 1),
    ("rd_pair", r"u_reference_delay\.(read_address|feedback_word)$", 1),
    ("rd_reference_word", r"u_reference_delay\.reference_word$", 1),
    ("rd_dropped", r"u_reference_delay\.dropped$", 1),
    ("bins_control", r"u_bin_accumulator\.(state|job|clear_pending|sweep_bin|result_valid|result_bin|quick_ack)$", 1),
    ("bins_sums", r"u_bin_accumulator\.result_(count|amplitude|phase)$", 1),
    ("bins_word", r"u_bin_accumulator\.word$", 1),
    ("engine_control", r"u_update_engine\.(state|bin|populated|update_done|mean_negative|gain_negative|mean_magnitude|gain_step)$", 1),
    ("engine_arithmetic", r"u_update_engine\.u_arithmetic\.", 1),
    ("engine_table_words", r"u_update_engine\.table_word[01]$", 1),
    ("capture_control", r"u_capture\.(ref_select|fb_select|ref_filling|fb_filling|ref_count|fb_count|armed)$", 1),
    ("capture_port_a", r"u_capture\.(cra_men|cfa_men|cra_addr|cra_din|cfa_addr|cfa_din)$", 1),
    ("capture_read", r"u_capture\.(reading|crb_men|cfb_men|read_pending|read_buffer|read_refused|dout_pending|dout_buffer|dout_refused|cap_ack|ack_buffer|ack_refused|read_addr)$", 1),
    ("capture_dout", r"u_capture\.(ref_dout|fb_dout)$", 1),
    ("bist_controller", r"u_mbist_ctrl\.", 1),
    ("collar_table0", r"u_table0\.u_collar\.", 1),
    ("collar_table1", r"u_table1\.u_collar\.", 1),
    ("collar_bins", r"u_bins\.u_collar\.", 1),
    ("collar_refdelay", r"u_refdelay\.u_collar\.", 1),
    ("collar_envdelay", r"u_envdelay\.u_collar\.", 1),
    ("collar_capref", r"u_capref\.u_collar\.", 1),
    ("collar_capfb", r"u_capfb\.u_collar\.", 1),
    ("rf_path", r"u_rf_synth\.", 1),
]

# measures of the recovery plan, each a set of groups by name prefix
MEASURES = [
    ("M1 register file", ("reg_",)),
    ("M2 forward path at the slot rate", ("interp_", "rate_", "fwd_unwrap", "polar_filter_out")),
    ("M3 envelope path", ("pc_", "ed_")),
    ("M4 polar converter stages", ("fwd_polar_stage", "fb_polar_stage")),
    ("M5 feedback front end and reference delay", ("fb_front", "rd_")),
    ("M6 bin accumulator and update engine", ("bins_", "engine_")),
    ("M7 capture", ("capture_",)),
    ("M8 BIST controller and collars", ("bist_", "collar_")),
    ("M9 interfaces", ("spi_request", "link_rx_shift", "link_fifo_read", "adc_fifo_read")),
]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def need(path):
    if not path or not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def plain(name):
    return name.replace("\\", "").strip()


def register_name(instance):
    """u_core.u_x.g_pair[3].x_q[5]$_DFF_P_ -> u_core.u_x.g_pair.x_q"""
    name = instance.split("$")[0]
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"_reg$", "", name)


def unit_of(instance):
    match = re.match(r"u_core\.(u_[A-Za-z0-9_]+)", instance)
    return match.group(1) if match else None


# read the sign-off power run
def read_instances(path):
    power = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                values = [float(word) for word in words[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            power[words[0]] = (words[1], *values)
    return power


def read_groups(path):
    sequential, clock, sources = set(), set(), {}
    with open(need(path)) as log:
        for number, line in enumerate(log, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "GROUP" and len(words) == 3 and words[1] in ("sequential", "clock"):
                (sequential if words[1] == "sequential" else clock).add(words[2])
            elif words[0] == "CLOCK" and len(words) == 4:
                sources[words[1]] = (float(words[2]), int(words[3]))
            elif words[0] in ("SCRIPT", "PINS"):
                continue
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    return sequential, clock, sources


def read_figures(path):
    import json
    figures = json.load(open(need(path)))["figures"]
    for key in ("power_mw", "pad_power_mw", "sequential_power_mw", "clock_power_mw",
                "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{path}: no figure {key}")
    return figures


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as script:
        for number, line in enumerate(script, 1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_liberty(paths):
    """Output pins and clock pins of each cell."""
    outputs, clocks = collections.defaultdict(set), collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(need(path)) as library:
            for line in library:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                if match and cell:
                    pin = match.group(1)
                    continue
                if pin and re.match(r"direction\s*:\s*\"?output", text):
                    outputs[cell].add(pin)
                if pin and re.match(r"clock\s*:\s*\"?true", text):
                    clocks[cell].add(pin)
    return outputs, clocks


def read_netlist(path):
    """Cell and pin-to-net map of every instance of the flat top."""
    text = open(need(path)).read()
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.\$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for match in statement.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in connection.findall(match.group(3)) if net.strip()}
        instances[plain(match.group(2))] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances read")
    return instances


def read_pad_sides(path):
    die = None
    sides = {}
    with open(need(path)) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            match = re.match(r"\s*-\s+(u_(?:pad|vdd|vss|iovdd|iovss)\w*)\s+(sg13g2_IOPad\w+)\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
            if match and die:
                x, y = int(match.group(3)), int(match.group(4))
                distance = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
                sides[match.group(1)] = min(distance, key=distance.get)
    if not sides:
        fail(f"{path}: no pad placements read")
    return sides


def read_duty(path):
    duties = {}
    with open(need(path)) as table:
        header = table.readline().split()
        if header[:7] != ["group", "kind", "clock", "flops", "cycles", "enabled", "duty"]:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(table, 2):
            words = line.split()
            if len(words) != 10:
                fail(f"{path}:{number}: unparsed line")
            duties[words[0]] = dict(kind=words[1], clock=words[2], width=int(words[3]), duty=float(words[6]),
                                    change_rate=float(words[8]))
    return duties


def milliwatts(value):
    return value * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--duty", help="duty table of tests/power")
    parser.add_argument("--out", required=True, help="folder for the tables")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    progress(f"reading {arguments.run}")
    power = read_instances(os.path.join(arguments.run, "power/instances.tsv"))
    sequential, clock_cells, sources = read_groups(os.path.join(arguments.run, "power/clocks.log"))
    figures = read_figures(os.path.join(arguments.run, "report.json"))
    activity = read_activity(os.path.join(arguments.run, "activity/activity.tcl"))
    progress(f"{len(power)} instances, {len(sequential)} sequential, {len(clock_cells)} clock, {len(activity)} activities")

    progress(f"reading {arguments.netlist}")
    netlist = read_netlist(arguments.netlist)
    outputs, clock_pins = read_liberty(arguments.liberty)
    sides = read_pad_sides(arguments.layout)
    progress(f"{len(netlist)} netlist instances, {len(sides)} pads placed")

    missing = [name for name in power if name not in netlist]
    if missing:
        fail(f"{len(missing)} powered instances are not in the netlist, first {missing[0]}")

    # classify as sign-off does and check the totals
    def category(name):
        cell = power[name][0]
        if cell.startswith("RM_"):
            return "macro"
        if cell.startswith("sg13g2_IOPad"):
            return "pad"
        if name in sequential:
            return "sequential"
        if name in clock_cells:
            return "clock"
        return "combinational"

    categories = {name: category(name) for name in power}
    totals = collections.Counter()
    for name, kind in categories.items():
        totals[kind] += power[name][4]
    reference = {"sequential": figures["sequential_power_mw"], "clock": figures["clock_power_mw"],
                 "combinational": figures["combinational_power_mw"], "macro": figures["macro_power_mw"],
                 "pad": figures["pad_power_mw"]}
    worst = 0.0
    for kind, value in reference.items():
        error = abs(milliwatts(totals[kind]) - value) / value
        worst = max(worst, error)
        progress(f"{kind}: {milliwatts(totals[kind]):.3f} mW against sign-off's {value:.3f} mW ({100 * error:.3f}%)")
    if worst > 0.01:
        fail("the split does not reproduce sign-off's figures within 1%")

    # nets and their loads
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # trace each clock from its source through the clock network cells
    progress("tracing clock trees")
    tree_of = {}
    gate_of = {}
    sinks = collections.defaultdict(list)

    def clock_outputs(name):
        cell, pins = netlist[name]
        return [net for pin, net in pins.items() if pin in outputs.get(cell, ())]

    def trace(label, nets, gate=None):
        queue = collections.deque((net, label, gate) for net in nets)
        while queue:
            net, here, under = queue.popleft()
            for name, pin in loads.get(net, ()):
                cell = netlist[name][0]
                if name in sequential or cell.startswith("RM_"):
                    if pin in clock_pins.get(cell, ()) or pin.endswith("CLK"):
                        sinks[name].append((here, under))
                    continue
                # Buffers ahead of a divided clock's definition carry it too,
                # though sign-off counts them as combinational.
                divided_buffer = here in ("envdac_clk", "adc_sclk") and re.match(r"sg13g2_(buf|inv|mux2)", cell)
                if name in tree_of or not (name in clock_cells or divided_buffer):
                    continue
                # a test-mode clock mux passes its functional input only
                if cell.startswith("sg13g2_mux2") and pin != "A0":
                    continue
                branch = here
                if re.match(r"(u_rfdac_clock_|u_core\.u_clock_control\.u_rfdac_clk_buffer)", name):
                    branch = "rfdac_clk"
                tree_of[name] = branch
                child = name if cell.startswith("sg13g2_slgcp") else under
                gate_of[name] = child
                for output in clock_outputs(name):
                    queue.append((output, branch, child))

    pad_nets = {}
    for port in ("bb_clk", "adc_dclk", "spi_sclk", "clk_core"):
        pad = f"u_pad_{port}"
        if pad not in netlist:
            fail(f"no pad {pad}")
        pad_nets[port] = clock_outputs(pad)
    for label in ("bb_clk", "adc_dclk", "spi_sclk"):
        trace(label, pad_nets[label])

    # the divided clocks start at the slot counter's bits
    divided = {"envdac_clk": "u_core.u_clock_control.slot[2]", "adc_sclk": "u_core.u_clock_control.slot[0]"}
    for label, register in divided.items():
        flops = [name for name in netlist if name.startswith(register + "$")]
        if len(flops) != 1:
            fail(f"no single flop {register}")
        trace(label, [netlist[flops[0]][1]["Q"]])
    trace("clk_core", pad_nets["clk_core"])
    untraced = [name for name in clock_cells if name not in tree_of and categories.get(name) == "clock"]
    progress(f"{len(tree_of)} clock cells traced, {len(untraced)} not reached from a source")

    # flop clock-pin power: internal power of flops against their output toggle rate
    progress("fitting flop internal power")
    rate_of_q = {}
    for name in sequential:
        cell = power[name][0]
        if not cell.startswith("sg13g2_"):
            continue
        rate_of_q[name] = activity.get(f"{name}.Q", (0.0, 0.0))[0]
    fit = {}
    for cell in sorted({power[name][0] for name in rate_of_q}):
        points = [(rate_of_q[name], power[name][1]) for name in rate_of_q
                  if power[name][0] == cell and sinks.get(name) and sinks[name][0] == ("clk_core", None)]
        if len(points) < 10:
            continue
        count = len(points)
        mean_x = sum(x for x, _ in points) / count
        mean_y = sum(y for _, y in points) / count
        spread = sum((x - mean_x) ** 2 for x, _ in points)
        slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread if spread else 0.0
        fit[cell] = (mean_y - slope * mean_x, slope, count)
        progress(f"{cell}: {count} ungated flops, idle internal {1e6 * fit[cell][0]:.3f} uW, "
                 f"{1e15 * slope:.1f} fJ per output toggle")
    if "sg13g2_sdfrbpq_1" not in fit:
        fail("no fit for the scan flop")

    # a flop sees its clock only while the gate above it is open, at its own clock's rate
    def clock_pin_power(name):
        cell = power[name][0]
        idle = fit.get(cell, fit["sg13g2_sdfrbpq_1"])[0]
        return idle * activity.get(f"{name}.CLK", (0.0, 0.0))[0] / 2e8

    pin_power = {name: clock_pin_power(name) for name in sequential if name in power}

    # assign instances to units by name, clock cells by their sinks, the rest by connectivity
    progress("assigning instances to units")
    unit = {}
    how = collections.Counter()
    for name in power:
        found = unit_of(name)
        if categories[name] == "pad" or name.startswith(("u_pad_", "u_vdd", "u_vss", "u_iovdd", "u_iovss")):
            unit[name] = "pads"
        elif found:
            unit[name] = found
        elif name.startswith("spare_"):
            unit[name] = "spare cells"
        elif re.match(r"sg13g2_(fill|Filler|antenna|Corner|decap)|bondpad", power[name][0]):
            unit[name] = "physical cells"
    for name in unit:
        how["by name" if unit[name] not in ("pads", "spare cells", "physical cells") else unit[name]] += 1

    # clock cells: share of each unit among the sinks below them
    below = collections.defaultdict(collections.Counter)
    parents = {}
    for name in tree_of:
        for net in clock_outputs(name):
            for load, _ in loads.get(net, ()):
                if load in tree_of:
                    parents[load] = name
    for sink, labels in sinks.items():
        owner = unit.get(sink) or unit_of(sink)
        if not owner:
            continue
        driver = None
        for pin, net in netlist[sink][1].items():
            if pin in clock_pins.get(netlist[sink][0], ()) or pin.endswith("CLK"):
                driver = drivers.get(net)
                break
        while driver in tree_of:
            below[driver][owner] += 1
            driver = parents.get(driver)
    clock_share = {}
    for name in tree_of:
        if name in power and below[name]:
            clock_share[name] = below[name]
            how["clock cell by its sinks"] += 1

    # remaining cells: majority of their named neighbours, repeated until stable
    neighbours = collections.defaultdict(set)
    for net, members in loads.items():
        connected = [name for name, _ in members]
        if net in drivers:
            connected.append(drivers[net])
        if len(connected) > 40:
            continue
        for name in connected:
            neighbours[name].update(connected)
    open_cells = [name for name in power if name not in unit and name not in clock_share]
    for _ in range(12):
        changed = 0
        for name in open_cells:
            if name in unit:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name]
                                        if other in unit and unit[other] not in ("pads", "spare cells", "physical cells"))
            if votes:
                # a tie goes to the first unit by name, so that every run gives the same table
                unit[name] = min(votes, key=lambda owner: (-votes[owner], owner))
                how["by connectivity"] += 1
                changed += 1
        if not changed:
            break
    for name in power:
        if name not in unit and name not in clock_share:
            unit[name] = "unassigned"
            how["unassigned"] += 1

    # unit table
    rows = collections.defaultdict(lambda: collections.Counter())
    for name, values in power.items():
        kind = categories[name]
        total = values[4]
        if name in clock_share:
            share = clock_share[name]
            count = sum(share.values())
            for owner, number in share.items():
                rows[owner]["clock"] += total * number / count
                rows[owner]["cells"] += number / count
            continue
        owner = unit[name]
        rows[owner][kind] += total
        rows[owner]["cells"] += 1
        if kind == "sequential" and values[0].startswith("sg13g2_"):
            rows[owner]["flops"] += 1
            rows[owner]["clock_pins"] += pin_power.get(name, 0.0)
    unassigned_power = sum(rows["unassigned"][kind] for kind in reference)
    core_power = sum(totals[kind] for kind in ("sequential", "clock", "combinational", "macro"))
    progress(f"assignment: " + ", ".join(f"{count} {label}" for label, count in how.most_common()))
    progress(f"unassigned: {rows['unassigned']['cells']:.0f} cells, {milliwatts(unassigned_power):.3f} mW "
             f"({100 * unassigned_power / core_power:.2f}% of the core)")

    with open(os.path.join(arguments.out, "units.tsv"), "w") as table:
        table.write("unit\tflops\tcells\tsequential_mw\tclock_pins_mw\tclock_mw\tcombinational_mw\tmacro_mw\ttotal_mw\n")
        order = sorted(rows, key=lambda owner: -sum(rows[owner][kind] for kind in reference if kind != "pad"))
        for owner in order:
            row = rows[owner]
            total = sum(row[kind] for kind in ("sequential", "clock", "combinational", "macro"))
            table.write(f"{owner}\t{row['flops']:.0f}\t{row['cells']:.0f}\t{milliwatts(row['sequential']):.3f}\t"
                        f"{milliwatts(row['clock_pins']):.3f}\t{milliwatts(row['clock']):.3f}\t"
                        f"{milliwatts(row['combinational']):.3f}\t{milliwatts(row['macro']):.3f}\t{milliwatts(total):.3f}\n")
    check = collections.Counter()
    for owner in rows:
        for kind in reference:
            check[kind] += rows[owner][kind]
    for kind in reference:
        if abs(check[kind] - totals[kind]) > 1e-6 * max(totals[kind], 1e-9) + 1e-12:
            fail(f"unit table loses {kind} power")
    progress("units.tsv written; its columns add up to the split")

    # clock trees by source, RF DAC forward and existing gates
    trees = collections.defaultdict(lambda: collections.Counter())
    for name in tree_of:
        if name not in power or categories[name] == "pad":
            continue
        label = f"gate {gate_of[name]}" if gate_of.get(name) else tree_of[name]
        trees[label]["cells"] += 1
        trees[label]["power"] += power[name][4]
        trees[label]["clock_group"] += power[name][4] if categories[name] == "clock" else 0.0
    for sink, labels in sinks.items():
        label, gate = labels[0]
        key = f"gate {gate}" if gate else label
        trees[key]["sinks"] += 1
        trees[key]["pins"] += pin_power.get(sink, 0.0)
    with open(os.path.join(arguments.out, "clock_trees.tsv"), "w") as table:
        table.write("tree\tclock_cells\tsinks\tnetwork_mw\tflop_clock_pins_mw\ttotal_mw\n")
        for label in sorted(trees, key=lambda key: (key.startswith("gate"), -trees[key]["power"])):
            tree = trees[label]
            table.write(f"{label}\t{tree['cells']:.0f}\t{tree['sinks']:.0f}\t{milliwatts(tree['power']):.3f}\t"
                        f"{milliwatts(tree['pins']):.3f}\t{milliwatts(tree['power'] + tree['pins']):.3f}\n")
    traced_power = sum(tree["clock_group"] for tree in trees.values())
    progress(f"clock_trees.tsv written; traced {milliwatts(traced_power):.3f} of {milliwatts(totals['clock']):.3f} mW")

    # leaf cost per sink of the ungated core tree: buffers that drive flops directly
    leaf_power = leaf_sinks = 0.0
    for name in tree_of:
        if tree_of[name] != "clk_core" or gate_of.get(name) or name not in power:
            continue
        driven = [load for net in clock_outputs(name) for load, _ in loads.get(net, ()) if load in sinks]
        if driven:
            leaf_power += power[name][4]
            leaf_sinks += len(driven)
    leaf_per_sink = leaf_power / leaf_sinks if leaf_sinks else 0.0
    gate_cells = [name for name in tree_of if netlist[name][0].startswith("sg13g2_slgcp") and name in power
                  and tree_of[name] == "clk_core"]
    gate_power = sum(power[name][4] for name in gate_cells) / len(gate_cells) if gate_cells else 0.0
    scan_idle = fit["sg13g2_sdfrbpq_1"][0]
    progress(f"leaf buffers {milliwatts(leaf_power):.3f} mW for {leaf_sinks:.0f} sinks, "
             f"{1e6 * leaf_per_sink:.3f} uW a sink; a core clock gate draws {1e6 * gate_power:.3f} uW")

    # pads by bank against the board load
    banks = collections.defaultdict(lambda: collections.Counter())
    with open(os.path.join(arguments.out, "pads.tsv"), "w") as table:
        table.write("pad\tbank\tcell\ttoggles_per_s\tload_estimate_mw\tinternal_mw\tswitching_mw\ttotal_mw\n")
        for name in sorted(sides):
            if name not in power:
                fail(f"pad {name} has no power figure")
            cell, internal, switching, leakage, total = power[name]
            port = name[len("u_pad_"):] if name.startswith("u_pad_") else ""
            port = re.sub(r"_(\d+)$", r"[\1]", port)
            rate = activity.get(port, (0.0, 0.0))[0] if port else 0.0
            output = cell == "sg13g2_IOPadOut30mA"
            estimate = 0.5 * BOARD_LOAD * IO_VOLTAGE ** 2 * rate if output else 0.0
            bank = f"{sides[name]} ({BANKS[sides[name]]})"
            row = banks[bank]
            row["pads"] += 1
            row["outputs"] += output
            row["toggles"] += rate if output else 0.0
            row["estimate"] += estimate
            row["internal"] += internal
            row["switching"] += switching
            row["total"] += total
            table.write(f"{name}\t{bank}\t{cell}\t{rate:.4g}\t{milliwatts(estimate):.3f}\t{milliwatts(internal):.3f}\t"
                        f"{milliwatts(switching):.3f}\t{milliwatts(total):.3f}\n")
    with open(os.path.join(arguments.out, "banks.tsv"), "w") as table:
        table.write("bank\tpads\toutputs\toutput_toggles_per_s\tload_estimate_mw\tinternal_mw\tswitching_mw\ttotal_mw\n")
        for bank in sorted(banks, key=lambda key: -banks[key]["total"]):
            row = banks[bank]
            table.write(f"{bank}\t{row['pads']}\t{row['outputs']}\t{row['toggles']:.4g}\t{milliwatts(row['estimate']):.3f}\t"
                        f"{milliwatts(row['internal']):.3f}\t{milliwatts(row['switching']):.3f}\t{milliwatts(row['total']):.3f}\n")
    pad_total = sum(row["total"] for row in banks.values())
    if abs(pad_total - totals["pad"]) > 0.01 * totals["pad"]:
        fail("pad banks do not add up to the pad figure")
    progress("pads.tsv and banks.tsv written")

    # savings of each flop group from its duty
    if arguments.duty:
        duties = read_duty(arguments.duty)
        members = collections.defaultdict(list)
        patterns = [(group, re.compile(pattern), stages) for group, pattern, stages in GROUPS]
        for name in sequential:
            if name not in power or not power[name][0].startswith("sg13g2_") or name.startswith("spare_"):
                continue
            register = register_name(name)
            for group, pattern, _ in patterns:
                if pattern.search(register):
                    members[group].append(name)
                    break
        results = {}
        with open(os.path.join(arguments.out, "savings.tsv"), "w") as table:
            table.write("group\tkind\tflops_netlist\tflops_rtl\tduty\tchange_rate\tgates\tclock_pins_mw\tleaf_mw\t"
                        "saving_mw\n")
            for group, _, stages in GROUPS:
                if group not in duties:
                    fail(f"duty table has no group {group}")
                entry = duties[group]
                flops = members.get(group, [])
                pins = sum(pin_power.get(name, 0.0) for name in flops)
                leaf = leaf_per_sink * len(flops)
                if entry["clock"] != "clk_core":
                    period = {"spi_sclk": 100e-9, "bb_clk": 40.69e-9, "adc_dclk": 20e-9}[entry["clock"]]
                    leaf *= CORE_PERIOD / period
                duty = 1.0 if entry["kind"] == "always" else entry["duty"]
                saving = (1.0 - duty) * (pins + leaf) - stages * gate_power * (0 if entry["kind"] == "always" else 1)
                if entry["kind"] == "always":
                    saving = 0.0
                table.write(f"{group}\t{entry['kind']}\t{len(flops)}\t{entry['width']}\t{duty:.5f}\t"
                            f"{entry['change_rate']:.5f}\t{stages if entry['kind'] != 'always' else 0}\t"
                            f"{milliwatts(pins):.4f}\t{milliwatts(leaf):.4f}\t{milliwatts(saving):.4f}\n")
                results[group] = dict(kind=entry["kind"], flops=len(flops), gates=stages, duty=duty,
                                      sequential=(1.0 - duty) * pins, clock=(1.0 - duty) * leaf - stages * gate_power,
                                      saving=saving)
        with open(os.path.join(arguments.out, "measures.tsv"), "w") as table:
            table.write("measure\tflops\tgates\tsequential_mw\tclock_mw\tsaving_mw\n")
            for measure, prefixes in MEASURES:
                chosen = [result for group, result in results.items()
                          if result["kind"] != "always" and group.startswith(prefixes)]
                sums = {key: sum(result[key] for result in chosen) for key in ("flops", "gates", "sequential", "clock", "saving")}
                table.write(f"{measure}\t{sums['flops']}\t{sums['gates']}\t{milliwatts(-sums['sequential']):.3f}\t"
                            f"{milliwatts(-sums['clock']):.3f}\t{milliwatts(sums['saving']):.3f}\n")
        covered = {name for flops in members.values() for name in flops}
        leftover = collections.Counter()
        leftover_power = collections.Counter()
        for name in sequential:
            if name in covered or name not in power or not power[name][0].startswith("sg13g2_") or name.startswith("spare_"):
                continue
            register = register_name(name)
            leftover[register] += 1
            leftover_power[register] += pin_power.get(name, 0.0)
        with open(os.path.join(arguments.out, "uncovered.tsv"), "w") as table:
            table.write("register\tflops\tclock_pins_mw\n")
            for register, count in sorted(leftover.items(), key=lambda item: (-item[1], item[0])):
                table.write(f"{register}\t{count}\t{milliwatts(leftover_power[register]):.4f}\n")
        progress(f"savings.tsv, measures.tsv and uncovered.tsv written, {len(covered)} flops in groups")

    with open(os.path.join(arguments.out, "summary.txt"), "w") as summary:
        summary.write(f"split_sequential_mw {milliwatts(totals['sequential']):.3f}\n")
        summary.write(f"split_clock_mw {milliwatts(totals['clock']):.3f}\n")
        summary.write(f"split_combinational_mw {milliwatts(totals['combinational']):.3f}\n")
        summary.write(f"split_macro_mw {milliwatts(totals['macro']):.3f}\n")
        summary.write(f"split_pad_mw {milliwatts(totals['pad']):.3f}\n")
        summary.write(f"flop_idle_internal_uw {1e6 * scan_idle:.4f}\n")
        summary.write(f"flop_clock_pins_mw {milliwatts(sum(pin_power.values())):.3f}\n")
        summary.write(f"leaf_per_sink_uw {1e6 * leaf_per_sink:.4f}\n")
        summary.write(f"core_gate_uw {1e6 * gate_power:.4f}\n")
        summary.write(f"unassigned_mw {milliwatts(unassigned_power):.4f}\n")
        for label, count in how.most_common():
            summary.write(f"assigned {label.replace(' ', '_')} {count}\n")
    progress("done")


if __name__ == "__main__":
    main()
