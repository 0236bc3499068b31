import argparse
import csv
import re
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
EDGES = ("rise", "fall")
PROCESS_NAMES = {
    "slow": {"slow", "ss"},
    "typ": {"typ", "typical", "tt"},
    "fast": {"fast", "ff"},
}


class InputError(Exception):
    pass


def read_text(path):
    return Path(path).read_text(encoding="utf-8")


# project figures
# The bit and the required margin are the specification's, the tap count the
# RTL's and the input window the constraints'.
def project_figures(spec_file, rtl_file, sdc_file):
    spec = read_text(spec_file)
    bit = re.search(r"must\s+span\s+one\s+([0-9.]+)\s+ns\s+bit", spec)
    margin = re.search(r"leaves\s+at\s+least\s+([0-9.]+)\s+ns\s+to\s+both\s+edges", spec)
    step = re.search(r"The\s+retraining\s+step\s+is\s+([0-9.]+)\s+K\s+at\s+any\s+corner", spec)
    taps = re.search(r"localparam int LANE_TAPS = (\d+);", read_text(rtl_file))
    sdc = read_text(sdc_file)
    late = re.search(r"set_input_delay -clock lane_clk -max ([-0-9.]+) \[get_ports \{lane_d\[\*\]\}\]", sdc)
    early = re.search(r"set_input_delay -clock lane_clk -min ([-0-9.]+) \[get_ports \{lane_d\[\*\]\}\]", sdc)
    for name, found in (("bit", bit), ("eye margin", margin), ("retraining step", step), ("LANE_TAPS", taps),
                        ("latest lane input delay", late), ("earliest lane input delay", early)):
        if not found:
            raise InputError(f"no {name} in the project's files")
    return {
        "bit": float(bit.group(1)),
        "margin": float(margin.group(1)),
        "step": float(step.group(1)),
        "taps": int(taps.group(1)),
        "window": (float(early.group(1)), float(late.group(1))),
    }


def corner_conditions(name):
    found = re.fullmatch(r"(slow|typ|fast)_(\d)p(\d+)V_(m?)(\d+)C", name)
    if not found:
        raise InputError(f"corner {name} has no process, voltage and temperature")
    process, whole, fraction, minus, degrees = found.groups()
    voltage = float(f"{whole}.{fraction}")
    temperature = -float(degrees) if minus else float(degrees)
    return process, voltage, temperature


def parse_cells(text, where):
    sums = {}
    for item in text.split():
        parts = item.split(":")
        if len(parts) != 4 or parts[1] not in EDGES or (parts[0], parts[1]) in sums:
            raise InputError(f"{where}: unreadable cell entry {item!r}")
        try:
            sums[(parts[0], parts[1])] = (float(parts[2]), int(parts[3]))
        except ValueError:
            raise InputError(f"{where}: unreadable delay in {item!r}") from None
    return sums


NUMBERS = ("tau_ns data_ns clock_ns data_drive_ns data_pad_ns data_lead_ns data_chain_ns data_mux_ns "
           "data_wire_ns data_other_ns clock_drive_ns clock_pad_ns clock_tree_ns clock_tree_wire_ns "
           "setup_ns hold_ns").split()


# lags of one corner
def read_delays(path, taps):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = ["corner", "lane", "tap", "data_edge", "clock_edge", *NUMBERS, "data_cells", "clock_cells"]
        missing = [column for column in needed if column not in (reader.fieldnames or [])]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path}: no rows")
    corners = {row["corner"] for row in rows}
    if len(corners) != 1:
        raise InputError(f"{path}: rows of several corners {sorted(corners)}")
    corner = corners.pop()
    lanes = 1 + max(int(row["lane"]) for row in rows)
    seen = {}
    for number, row in enumerate(rows, start=2):
        where = f"{path} line {number}"
        try:
            lane, tap = int(row["lane"]), int(row["tap"])
            values = {name: float(row[name]) for name in NUMBERS}
        except (TypeError, ValueError):
            raise InputError(f"{where}: unreadable number") from None
        if not 0 <= tap < taps or row["data_edge"] not in EDGES or row["clock_edge"] not in EDGES:
            raise InputError(f"{where}: tap {tap}, edges {row['data_edge']} {row['clock_edge']} out of range")
        key = (lane, tap, EDGES.index(row["data_edge"]), EDGES.index(row["clock_edge"]))
        if key in seen:
            raise InputError(f"{where}: lane {lane} tap {tap} {row['data_edge']} {row['clock_edge']} repeated")
        values["data_cells"] = parse_cells(row["data_cells"], where)
        values["clock_cells"] = parse_cells(row["clock_cells"], where)
        data_sum = sum(cell[0] for cell in values["data_cells"].values()) + values["data_wire_ns"]
        clock_sum = sum(cell[0] for cell in values["clock_cells"].values()) + values["clock_tree_wire_ns"]
        parts = sum(values[f"data_{part}_ns"] for part in ("pad", "lead", "chain", "mux", "wire", "other"))
        if (abs(data_sum - values["data_ns"]) > 2e-3 or abs(clock_sum - values["clock_ns"]) > 2e-3
                or abs(parts - values["data_ns"]) > 2e-3
                or abs(values["data_ns"] - values["clock_ns"] - values["tau_ns"]) > 2e-3):
            raise InputError(f"{where}: the parts do not add up to tau")
        seen[key] = values
    absent = [f"lane {lane} tap {tap} {EDGES[e]} data {EDGES[r]} clock"
              for lane in range(lanes) for tap in range(taps) for e in range(2) for r in range(2)
              if (lane, tap, e, r) not in seen]
    if absent:
        raise InputError(f"{path}: no lag for {', '.join(absent[:5])}"
                         + (f" and {len(absent) - 5} more" if len(absent) > 5 else ""))
    keys = sorted({key for values in seen.values() for key in (*values["data_cells"], *values["clock_cells"])})
    index = {key: number for number, key in enumerate(keys)}
    shape = (lanes, taps, 2, 2)
    tau = np.zeros(shape)
    wire = np.zeros(shape)
    weights = np.zeros(shape + (len(keys),))
    counts = np.zeros(shape + (len(keys),))
    parts = {name: np.zeros(shape) for name in NUMBERS}
    setup = np.zeros((lanes, 2, 2))
    hold = np.zeros((lanes, 2, 2))
    for (lane, tap, e, r), values in seen.items():
        tau[lane, tap, e, r] = values["tau_ns"]
        wire[lane, tap, e, r] = values["data_wire_ns"] - values["clock_tree_wire_ns"]
        for key, (value, count) in values["data_cells"].items():
            weights[lane, tap, e, r, index[key]] += value
            counts[lane, tap, e, r, index[key]] += count
        for key, (value, count) in values["clock_cells"].items():
            weights[lane, tap, e, r, index[key]] -= value
            counts[lane, tap, e, r, index[key]] -= count
        for name in NUMBERS:
            parts[name][lane, tap, e, r] = values[name]
        if tap == 0:
            setup[lane, e, r], hold[lane, e, r] = values["setup_ns"], values["hold_ns"]
        elif values["setup_ns"] != setup[lane, e, r] or values["hold_ns"] != hold[lane, e, r]:
            raise InputError(f"{path}: lane {lane} register window changes between taps")
    return {"corner": corner, "lanes": lanes, "tau": tau, "wire": wire, "weights": weights, "counts": counts, "keys": keys,
            "parts": parts, "setup": setup, "hold": hold}


# temperature coefficients
def read_coefficients(path):
    table = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = ["cell", "edge", "process", "voltage", "temperature", "delay_ns"]
        missing = [column for column in needed if column not in (reader.fieldnames or [])]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        for number, row in enumerate(reader, start=2):
            try:
                voltage, temperature, delay = (float(row[name]) for name in ("voltage", "temperature", "delay_ns"))
            except (TypeError, ValueError):
                raise InputError(f"{path} line {number}: unreadable number") from None
            if row["edge"] not in EDGES:
                raise InputError(f"{path} line {number}: delay {delay} or edge {row['edge']!r} out of range")
            key = (row["cell"], row["edge"], row["process"].strip().lower(), round(voltage, 3))
            table.setdefault(key, []).append((temperature, delay))
    curves = {}
    for key, points in table.items():
        points.sort()
        temperatures = [point[0] for point in points]
        if len(set(temperatures)) != len(temperatures):
            raise InputError(f"{path}: {key} has a temperature twice")
        curves[key] = (np.array(temperatures), np.array([point[1] for point in points]))
    return curves


# change of each cell's delay from the corner's temperature to T
# A cell scales by its ratio d(T)/d(corner), linear between the characterized
# temperatures and never extrapolated. A cell named additive instead shifts by
# d(T) - d(corner) per instance, for delays near zero whose ratio means nothing.
def ratio_function(curves, keys, corner, temperatures, estimates, additive):
    process, voltage, corner_temperature = corner_conditions(corner)
    aliases = PROCESS_NAMES[process]
    chosen = []
    missing = []
    for cell, edge in keys:
        source = estimates.get(cell, cell)
        found = [key for key in curves
                 if key[0] == source and key[1] == edge and key[2] in aliases and abs(key[3] - voltage) < 1e-3]
        if len(found) != 1:
            missing.append(f"{cell} {edge}" + (f" (estimated from {source})" if source != cell else ""))
            continue
        low, high = curves[found[0]][0][0], curves[found[0]][0][-1]
        needed = [*temperatures, corner_temperature]
        if min(needed) < low - 1e-9 or max(needed) > high + 1e-9:
            missing.append(f"{cell} {edge} over {min(needed)} to {max(needed)} C (characterized {low} to {high} C)")
            continue
        if cell not in additive and (curves[found[0]][1] <= 0).any():
            missing.append(f"{cell} {edge} with a delay of zero or less")
            continue
        chosen.append((curves[found[0]], cell in additive))
    if missing:
        raise InputError(f"no temperature coefficient at {process} {voltage} V for " + ", ".join(missing))

    def ratios(temperature):
        scale = np.ones(len(chosen))
        shift = np.zeros(len(chosen))
        for number, ((t, d), shifted) in enumerate(chosen):
            if shifted:
                shift[number] = np.interp(temperature, t, d) - np.interp(corner_temperature, t, d)
            else:
                scale[number] = np.interp(temperature, t, d) / np.interp(corner_temperature, t, d)
        return scale, shift
    return ratios


# band grid
def band_grid(window, widest, a_step, w_step):
    early, late = window
    bands = []
    for w in np.arange(0.0, widest + w_step / 2, w_step):
        w = min(w, widest)
        for a in np.arange(early, late - w + a_step / 2, a_step):
            bands.append((min(a, late - w), w))
    grid = np.array(bands)
    return grid[:, 0], grid[:, 1]


# sampling windows of one lane, indexed [tap, edge * 2 + register]
def windows(tau, setup, hold):
    low = (-tau - setup[None]).reshape(tau.shape[0], 4)
    high = (-tau + hold[None]).reshape(tau.shape[0], 4)
    return np.minimum(low, high), np.maximum(low, high)


# pass and bit index of every tap for every band
def scan(low, high, a, w, bit):
    a3 = a[:, None, None]
    w3 = w[:, None, None]
    start = (low[None] - a3 - w3) / bit
    hit = np.floor((high[None] - a3) / bit) >= np.ceil(start)
    passing = ~hit.any(axis=2)
    index = np.floor(start).astype(np.int64)
    same = (index[:, 1:] == index[:, :-1]).all(axis=2)
    joined = passing[:, :-1] & passing[:, 1:] & same
    return passing, joined


# tap selection
# A snapshot change ends a run as a failing tap does, for both rules.
def choose(passing, joined, rule):
    count, taps = passing.shape
    length = np.zeros((count, taps), dtype=np.int64)
    length[:, -1] = passing[:, -1]
    for tap in range(taps - 2, -1, -1):
        length[:, tap] = passing[:, tap] * (1 + length[:, tap + 1] * joined[:, tap])
    starts = passing.copy()
    starts[:, 1:] &= ~joined
    position = np.arange(taps)[None, :]
    inner_end = position + length - 1 < taps - 1
    complete = starts & (position > 0) & inner_end & (length >= 4)
    if rule == "new":
        complete |= starts & (position == 0) & inner_end & (length >= 8)
    widest = np.argmax(np.where(starts, length, 0), axis=1)
    first = np.where(complete.any(axis=1), np.argmax(complete, axis=1), widest)
    size = length[np.arange(count), first]
    middle = (size - 1) // 2 if rule == "new" else size // 2
    chosen = np.where(passing.any(axis=1), first + middle, 0)
    return chosen, ~passing.any(axis=1)


# margins to the eye around each register's sampling points
def margins(low, high, a, w, chosen, bit):
    low_c, high_c = low[chosen], high[chosen]
    early = np.full(len(a), np.inf)
    late = np.full(len(a), np.inf)
    centre = a + w + (bit - w) / 2
    for register in range(2):
        columns = [register, 2 + register]
        middle = (low_c[:, columns] + high_c[:, columns]).mean(axis=1) / 2
        eye = np.round((middle - centre) / bit)
        opens = a + w + eye * bit
        closes = opens + bit - w
        early = np.minimum(early, (low_c[:, columns] - opens[:, None]).min(axis=1))
        late = np.minimum(late, (closes[:, None] - high_c[:, columns]).min(axis=1))
    return early, late


def lane_tau(data, lane, change):
    scale, shift = change
    return data["wire"][lane] + data["weights"][lane] @ scale + data["counts"][lane] @ shift


def fmt(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(width) for h, width in zip(headers, widths)), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def worst_at_step(worst, temperatures, step):
    pairs = [(t0, t1) for t0 in temperatures for t1 in temperatures if abs(abs(t1 - t0) - step) < 1e-9]
    if not pairs:
        return None, None
    pair = min(pairs, key=lambda pair: worst[pair])
    return worst[pair], pair


def allowed_step(worst, temperatures, need):
    steps = sorted({abs(t1 - t0) for t0 in temperatures for t1 in temperatures})
    allowed = None
    for step in steps:
        value = min(worst[(t0, t1)] for t0 in temperatures for t1 in temperatures if abs(t1 - t0) == step)
        if value < need:
            break
        allowed = step
    return allowed


def main():
    parser = argparse.ArgumentParser(description="Eye margins of the lane receivers under the eye-scan tap rules.")
    parser.add_argument("delays", nargs="+", help="lag CSV of each corner from eye_delays.tcl")
    parser.add_argument("--coefficients", required=True, help="cell delays over temperature")
    parser.add_argument("--estimate", action="append", default=[], metavar="CELL=SOURCE",
                        help="take SOURCE's temperature coefficient for CELL, reported as an estimate")
    parser.add_argument("--additive", action="append", default=[], metavar="CELL",
                        help="shift CELL by its change of delay instead of scaling it, reported as an estimate")
    parser.add_argument("--offset", action="append", default=[], metavar="CELL:EDGE=NS",
                        help="add NS to every delay of CELL at output EDGE, at every temperature")
    parser.add_argument("--a-step", type=float, default=0.02)
    parser.add_argument("--w-step", type=float, default=0.05)
    parser.add_argument("--drift-a-step", type=float, default=0.05)
    parser.add_argument("--drift-w-step", type=float, default=0.1)
    parser.add_argument("--widest-band", type=float, default=7.0)
    parser.add_argument("--temperature-step", type=float, default=5.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spec", default=ROOT / "doc/spec.rst")
    parser.add_argument("--rtl", default=ROOT / "rtl/lemgo_daq.sv")
    parser.add_argument("--sdc", default=ROOT / "constraints/func.sdc")
    args = parser.parse_args()
    began = time.time()

    figures = project_figures(args.spec, args.rtl, args.sdc)
    bit, need, taps = figures["bit"], figures["margin"], figures["taps"]
    estimates = {}
    for item in args.estimate:
        cell, _, source = item.partition("=")
        if not source:
            raise InputError(f"estimate {item!r} is not CELL=SOURCE")
        estimates[cell] = source
    curves = read_coefficients(args.coefficients)
    a, w = band_grid(figures["window"], args.widest_band, args.a_step, args.w_step)
    drift_a, drift_w = band_grid(figures["window"], args.widest_band, args.drift_a_step, args.drift_w_step)
    temperatures = [float(t) for t in np.arange(-40.0, 125.0 + 1e-9, args.temperature_step)]
    if temperatures[-1] != 125.0:
        temperatures.append(125.0)

    offsets = {}
    for item in args.offset:
        found = re.fullmatch(r"([\w]+):(rise|fall)=([-+]?[0-9.]+)", item)
        if not found:
            raise InputError(f"offset {item!r} is not CELL:EDGE=NS")
        offsets[(found.group(1), found.group(2))] = float(found.group(3))

    corners = []
    for path in args.delays:
        data = read_delays(path, taps)
        # a constant offset moves the part that drift leaves alone
        for key, value in offsets.items():
            if key not in data["keys"]:
                raise InputError(f"{path}: no {key[0]} {key[1]} delay to offset")
            shift = data["counts"][..., data["keys"].index(key)] * value
            data["tau"] += shift
            data["wire"] += shift
        ratio = ratio_function(curves, data["keys"], data["corner"], temperatures, estimates, set(args.additive))
        corners.append((data, ratio))

    out = []
    out.append(f"Eye margins under the eye-scan tap rules, {len(a)} bands of width 0 to {args.widest_band} ns "
               f"inside {figures['window'][0]} to {figures['window'][1]} ns (steps {args.a_step} ns in offset, "
               f"{args.w_step} ns in width), bit {bit} ns, required margin {need} ns, {taps} taps.")
    out.append(f"Drift: training at T0 and operation at T1 from -40 to 125 C in steps of {args.temperature_step} C, "
               f"{len(drift_a)} bands (steps {args.drift_a_step} ns in offset, {args.drift_w_step} ns in width).")
    out.append(f"Lags: {', '.join(str(p) for p in args.delays)}. Coefficients: {args.coefficients}.")
    if estimates:
        out.append("Estimated coefficients: " + ", ".join(f"{c} from {s}" for c, s in estimates.items()) + ".")
    if args.additive:
        out.append("Shifted by the change of delay, not scaled (estimate): " + ", ".join(args.additive) + ".")
    if offsets:
        out.append("Offsets on every instance: " + ", ".join(f"{c} {e} {v:+.3f} ns" for (c, e), v in offsets.items())
                   + ".")
    out.append("Wires, the registers' setup and hold and the board driver keep their corner values under drift.")
    out.append("")

    summary = {}
    short = []
    lane_rows = {"new": [], "old": []}
    split_rows = []
    for data, ratio in corners:
        corner = data["corner"]
        scales = {t: ratio(t) for t in temperatures}
        rebuilt = data["wire"] + data["weights"] @ np.ones(len(data["keys"]))
        if np.abs(rebuilt - data["tau"]).max() > 2e-3:
            raise InputError(f"{corner}: the cell delays do not rebuild tau")
        for rule in ("new", "old"):
            summary[(corner, rule)] = {"early": np.inf, "late": np.inf, "latest": -1, "tau": -np.inf,
                                       "narrowing": None, "loss": 0.0, "errors": 0, "lane": None, "worst": {}}
        for lane in range(data["lanes"]):
            tau = data["tau"][lane]
            low, high = windows(tau, data["setup"][lane], data["hold"][lane])
            passing, joined = scan(low, high, a, w, bit)
            for rule in ("new", "old"):
                chosen, errors = choose(passing, joined, rule)
                early, late = margins(low, high, a, w, chosen, bit)
                latest = int(chosen.max())
                tau_latest = tau[latest].max()
                narrowing = (tau[latest, 1] - tau[latest, 0]).max()
                loss = 0.01 * tau[chosen].reshape(len(a), 4).max()
                state = summary[(corner, rule)]
                worst_early, worst_late = early.min(), late.min()
                at = int(np.argmin(np.minimum(early, late)))
                lane_rows[rule].append([corner, lane, fmt(worst_early), fmt(worst_late),
                                        f"{int(chosen.min())}..{latest}", fmt(tau_latest), fmt(narrowing),
                                        fmt(loss), f"a={a[at]:.2f} w={w[at]:.2f} tap {chosen[at]}",
                                        int(errors.sum())])
                state["early"] = min(state["early"], worst_early)
                state["late"] = min(state["late"], worst_late)
                state["errors"] += int(errors.sum())
                state["loss"] = max(state["loss"], loss)
                if latest > state["latest"] or (latest == state["latest"] and tau_latest > state["tau"]):
                    state.update(latest=latest, tau=tau_latest, narrowing=narrowing, lane=lane)

            # drift between training and operation
            hot = {t: windows(lane_tau(data, lane, scales[t]), data["setup"][lane], data["hold"][lane])
                   for t in temperatures}
            own = {"new": {}, "old": {}}
            for t0 in temperatures:
                passing0, joined0 = scan(*hot[t0], drift_a, drift_w, bit)
                for rule in ("new", "old"):
                    chosen0, _ = choose(passing0, joined0, rule)
                    worst = summary[(corner, rule)]["worst"]
                    for t1 in temperatures:
                        early1, late1 = margins(*hot[t1], drift_a, drift_w, chosen0, bit)
                        value = float(min(early1.min(), late1.min()))
                        worst[(t0, t1)] = min(worst.get((t0, t1), np.inf), value)
                        own[rule][(t0, t1)] = value
            for rule in ("new", "old"):
                step = allowed_step(own[rule], temperatures, need)
                row = next(row for row in reversed(lane_rows[rule]) if row[0] == corner and row[1] == lane)
                row += ["none" if step is None else f"{step:.0f} C",
                        fmt(min(own[rule][(-40.0, 125.0)], own[rule][(125.0, -40.0)]))]
        # path split at the latest tap chosen by the new rule
        state = summary[(corner, "new")]
        parts = data["parts"]
        for e in range(2):
            index = (state["lane"], state["latest"], e, 0)
            split_rows.append([corner, state["lane"], state["latest"], EDGES[e]]
                              + [fmt(parts[name][index]) for name in
                                 ("data_pad_ns", "data_lead_ns", "data_chain_ns", "data_mux_ns", "data_wire_ns",
                                  "data_other_ns", "clock_pad_ns", "clock_tree_ns", "tau_ns")])
        print(f"{corner}: done after {time.time() - began:.0f} s", file=sys.stderr)

    # results
    rows = {"new": [], "old": []}
    overall = {}
    for rule in ("new", "old"):
        combined = {}
        for data, _ in corners:
            state = summary[(data["corner"], rule)]
            for key, value in state["worst"].items():
                combined[key] = min(combined.get(key, np.inf), value)
            step = allowed_step(state["worst"], temperatures, need)
            if rule == "new" and (step is None or step < figures["step"] - 1e-9):
                short.append(f"{data['corner']} allows {'no step' if step is None else f'{step:.0f} K'}")
            full = min(state["worst"][(-40.0, 125.0)], state["worst"][(125.0, -40.0)])
            rows[rule].append([data["corner"], fmt(state["early"]), fmt(state["late"]), state["latest"],
                               fmt(state["tau"]), fmt(state["narrowing"]), fmt(state["loss"]),
                               "none" if step is None else f"{step:.0f} C", fmt(full), state["errors"]])
        overall[rule] = (allowed_step(combined, temperatures, need),
                         min(combined[(-40.0, 125.0)], combined[(125.0, -40.0)]))
    headers = ["corner", "early ns", "late ns", "latest tap", "tau ns", "narrowing ns", "loss ns/%",
               "allowed step", "margin -40<>125", "training errors"]
    for rule, title in (("new", "New rule"), ("old", "Old rule")):
        out.append(f"{title}: worst margins at training over all lanes and bands, latest tap chosen with its "
                   "largest tau and narrowing, margin lost per 1% of delay, largest temperature step keeping "
                   f"{need} ns to both edges, worst margin for the full step")
        out.append("")
        out.append(table(headers, rows[rule]))
        out.append("")
    before_after = []
    for index, (data, _) in enumerate(corners):
        old, new = rows["old"][index], rows["new"][index]
        before_after.append([data["corner"], f"{old[1]} / {old[2]}", f"{new[1]} / {new[2]}", old[3], new[3],
                             old[4], new[4], old[7], new[7], old[8], new[8]])
    out.append("Old rule against new rule")
    out.append("")
    out.append(table(["corner", "old early/late", "new early/late", "old latest", "new latest", "old tau",
                      "new tau", "old step", "new step", "old full", "new full"], before_after))
    out.append("")
    for rule in ("new", "old"):
        step, full = overall[rule]
        out.append(f"{rule} rule, all corners and lanes: allowed temperature step "
                   f"{'none' if step is None else f'{step:.0f} C'}, margin left for the full -40 to 125 C step "
                   f"{fmt(full)} ns.")
    out.append("")
    shown = [step for step in (0, 5, 10, 15, 20, 30, 40, 60, 80, 120, 165)
             if worst_at_step(summary[(corners[0][0]["corner"], "new")]["worst"], temperatures, step)[0] is not None]
    step_rows = []
    for rule in ("new", "old"):
        for data, _ in corners:
            worst = summary[(data["corner"], rule)]["worst"]
            cells = []
            for step in shown:
                value, pair = worst_at_step(worst, temperatures, step)
                cells.append(f"{value:.3f} ({pair[0]:.0f}>{pair[1]:.0f})")
            step_rows.append([rule, data["corner"], *cells])
    out.append("Worst margin (ns) against the temperature step, training T0 > operation T1 in C of the worst pair")
    out.append("")
    out.append(table(["rule", "corner", *[f"{step} C" for step in shown]], step_rows))
    out.append("")
    out.append("Path at the latest tap of the new rule, rising clock register (ns)")
    out.append("")
    out.append(table(["corner", "lane", "tap", "edge", "pad", "lead-in", "chain", "tree", "wires", "other",
                      "clock pad", "clock tree", "tau"], split_rows))
    out.append("")
    for rule in ("new", "old"):
        out.append(f"Lanes under the {rule} rule: worst margins at training, chosen taps, tau and narrowing at "
                   "the latest, margin lost per 1%, the worst band, the lane's own allowed step and full-step margin")
        out.append("")
        out.append(table(["corner", "lane", "early ns", "late ns", "taps", "tau ns", "narrowing ns",
                          "loss ns/%", "worst band", "errors", "allowed step", "margin -40<>125"],
                         lane_rows[rule]))
        out.append("")
    # the specification's retraining step at every corner
    if short:
        out.append(f"FAIL retraining step: {', '.join(short)} against the specification's {figures['step']:.0f} K.")
    else:
        out.append(f"PASS retraining step: every corner allows the specification's {figures['step']:.0f} K.")
    out.append(f"Run time {time.time() - began:.0f} s.")
    text = "\n".join(out)
    print(text)
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text + "\n", encoding="utf-8")
    if short:
        print(f"eye_margin: the retraining step misses at {', '.join(short)}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"eye_margin: {error}", file=sys.stderr)
        sys.exit(1)
