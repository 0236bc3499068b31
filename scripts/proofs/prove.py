import argparse
import pathlib
import re
import resource
import subprocess
import sys
import time

VERDICTS = {
    "proved": re.compile(r"Networks are equivalent|Property proved|no latches\. Running CEC\.\s+UNSATISFIABLE"),
    "counterexample": re.compile(r"NOT EQUIVALENT|[Nn]ot equivalent|was asserted in frame|no latches\. Running CEC\.\s+SATISFIABLE"),
}


def limit_memory(gigabytes):
    def apply():
        size = int(gigabytes * 2**30)
        resource.setrlimit(resource.RLIMIT_AS, (size, size))
    return apply


def run(command, log, timeout, gigabytes):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    preexec_fn=limit_memory(gigabytes))
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def yosys_script(args, out):
    lines = []

    # units and the mutated copy, as the sign-off reads the RTL
    tops = " ".join(f"--top {top}" for top in args.unit)
    for liberty in args.liberty:
        lines.append(f"read_liberty -ignore_miss_func {liberty}")
    if args.verilog:
        lines.append(f"read_verilog -sv {' '.join(args.verilog)}")
    parameters = "".join(f"-G {pair} " for pair in args.parameter)
    if args.rtl:
        lines.append(f"read_slang {parameters}{tops} {' '.join(args.rtl)}")
    defines = " ".join(f"-D{name}" for name in args.define)
    lines.append(f"read_verilog -sv {defines} {args.harness}")
    lines.append(f"hierarchy -check -top {args.top}")
    lines += ["proc", "flatten"]

    # shared free values, such as a memory's read data in both copies, and
    # internal signals that the harness reads
    # The harness wires have no driver of their own. Without -nounset the
    # command also cuts the wires that the reader joined to them, such as the
    # select of an if on that wire, which then become free inputs.
    for pair in args.connect:
        wire, signal = pair.split("=", 1)
        lines.append(f"connect {'' if args.unset else '-nounset '}-set {wire} {signal}")
    lines += ["memory_map", "opt_clean", "setundef -undriven -expose"]

    # start from reset: every register takes its reset value, the others zero
    # The reader writes each reset as an asynchronous load, which the simulation
    # step does not apply, so the registers are first made reset registers. The
    # reset values are written after the step that maps the resets, which
    # leaves a written value behind on a wire that is no longer a register.
    # With a free start every register powers up at any value, and the harness
    # counts a difference only from the first reset on.
    clocks = " ".join(f"-clock {clock}" for clock in args.clock)
    resets = " ".join(f"-resetn {reset}" for reset in args.reset_low)
    start = []
    if not args.free_start:
        lines.append("opt_dff")
        start.append(f"sim {clocks} {resets} -rstlen 1 -n 1 -zinit -w {args.top}")

    # one step per clock edge where several clocks or both edges are in use
    # The clock gate's latch has no reset, and the samples that clk2fflogic adds
    # none either. With --same-start they start at 0 in both copies, as the
    # registers do, rather than at any value in each.
    if args.multiclock:
        lines += ["clk2fflogic"] + start + (["setundef -init -zero"] if args.same_start else [])
    else:
        lines += ["async2sync"] + start + ["dffunmap", "formalff -clk2ff"]

    # an and-inverter graph with the miter output alone
    lines += ["opt_clean", "techmap", "opt -fast -keepdc", "aigmap", "setundef -zero", "opt_clean",
              f"select -assert-count {2 if args.constraint else 1} o:*",
              f"write_aiger -zinit -map {out}/miter.map {out}/miter.aig", "stat"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--unit", action="append", default=[])
    parser.add_argument("--rtl", nargs="+", default=[])
    parser.add_argument("--verilog", nargs="+", action="extend", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--connect", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset-low", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--constraint", default="")
    parser.add_argument("--multiclock", action="store_true")
    parser.add_argument("--free-start", action="store_true")
    parser.add_argument("--same-start", action="store_true")
    parser.add_argument("--free", action="append", default=[])
    parser.add_argument("--unset", action="store_true")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--memory-gb", type=float, default=10)
    parser.add_argument("--expect", choices=("proved", "counterexample", "free-wire"), default="proved")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "miter.ys").write_text(yosys_script(args, out))
    start = time.monotonic()

    # the miter, with its one output high where the two designs differ
    status = run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(out / "miter.ys")], out / "yosys.out",
                 args.timeout, args.memory_gb)
    # a wire left without a driver becomes a free input, which only the
    # shared free values named by --free may be
    log = (out / "yosys.log").read_text(errors="replace") if (out / "yosys.log").exists() else ""
    free = [name for name in re.findall(r"Exposing undriven wire (\S+) as input", log)
            if not any(name.endswith(allowed) for allowed in args.free)]
    if status != 0:
        verdict = "error"
        detail = "the miter was not built" if status is not None else "the miter timed out"
    elif free:
        verdict = "free-wire"
        detail = "undriven " + " ".join(sorted(free))
    else:
        # sequential equivalence: the output stays low in every reachable state
        remaining = max(1, int(args.timeout - (time.monotonic() - start)))
        steps = f"read_aiger {out}/miter.aig; print_stats; "

        # A constraint is a second output, the last, that a proof of its own
        # shows to stay low. Signal correspondence takes it as given, and it is
        # then folded into the miter output.
        if args.constraint:
            order = [line.split()[-1] for line in (out / "miter.map").read_text().splitlines() if line.startswith("output")]
            if len(order) != 2 or order[1] != args.constraint:
                sys.exit(f"prove: outputs {order}, not one output and then {args.constraint}")
            steps += "scorr -c -N 1 -v; print_stats; fold; "
        status = run(["yosys-abc", "-c", steps + f"dprove -v -T {remaining}"], out / "abc.log", remaining + 30,
                     args.memory_gb)
        text = (out / "abc.log").read_text(errors="replace")
        verdict = "undecided"
        detail = "time-out" if status is None else "no answer"
        for name, pattern in VERDICTS.items():
            if status == 0 and pattern.search(text):
                verdict = name
                detail = " ".join(pattern.search(text).group(0).split())
        stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
        if stats:
            detail += f", {stats.group(3)} registers, {stats.group(4)} gates"

    seconds = time.monotonic() - start
    line = f"proof {args.name}: {verdict} in {seconds:.1f} s ({detail})"
    (out / "verdict.txt").write_text(line + "\n")
    print(line)
    sys.exit(0 if verdict == args.expect else 1)


if __name__ == "__main__":
    main()
