import argparse
import pathlib
import re
import subprocess
import sys

STATE_CELLS = ["sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_dllrq_1",
               "sg13g2_slgcp_1", "sg13g2_IOPadIn", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]
UNITS = ["u_jtag_tap.*", "u_core_rst_sync.*", "u_lane_rst_sync.*"]
REGISTERS = 56


def region_script(args, out):
    state = " ".join(f"t:{cell}" for cell in STATE_CELLS) + " %u" * (len(STATE_CELLS) - 1)
    units = " ".join(f"c:{unit}" for unit in UNITS) + " %u" * (len(UNITS) - 1)
    stop = ":".join(f"-{cell}" for cell in STATE_CELLS)
    return "\n".join([
        f"read_liberty -lib {args.stdcell_lib}",
        f"read_liberty -lib -ignore_miss_dir {args.io_lib}",
        f"read_liberty -lib {args.sram_lib}",
        f"read_verilog {args.netlist}",
        "hierarchy -top lemgo_daq",

        # the registers of the TAP and the domain reset synchronizers
        f"select -set state {state}",
        f"select -set seeds {units} @state %i",
        f"select -assert-count {REGISTERS} @seeds",

        # their input cones, up to other registers, latches, clock gates, pads and memories
        f"select -set cone @seeds %ci1 @seeds %d %ci*:{stop}",
        "select -set region @cone @state %d @seeds %u",
        "submod -name tie_region @region",
        "hierarchy -top tie_region",
        "select tie_region",
        f"write_verilog -noattr -selected {out}/region.v",
    ]) + "\n"


def ports(text):
    header = re.search(r"^module tie_region\((.*?)\);", text, re.S | re.M)
    inputs = re.findall(r"^\s*input (?:\[[^\]]*\] )?(\S+(?: )?);", text, re.M)
    outputs = re.findall(r"^\s*output (?:\[[^\]]*\] )?(\S+(?: )?);", text, re.M)
    if not header or not outputs:
        sys.exit("prove_ties: the region has no port list")
    return [name.strip() for name in inputs], [name.strip() for name in outputs]


def tie(text, register, pin):
    # the register's instance, with the pin's net replaced by a constant high
    pattern = re.compile(rf"(\\{re.escape(register)}\$\S*\s*\((?:(?!\);).)*?\.{pin}\()([^)]*)(\))", re.S)
    matches = pattern.findall(text)
    if len(matches) != 1:
        sys.exit(f"prove_ties: {register} with pin {pin} found {len(matches)} times in the region")
    tied = pattern.sub(lambda match: match.group(1) + "1'b1" + match.group(3), text)
    return tied.replace("module tie_region(", "module tie_region_tied(", 1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"{name} "


def harness(inputs, outputs, reset):
    lines = ["module tie_miter ("]
    lines += [f"  input  wire {escaped(name)}," for name in inputs]
    lines += ["  output wire mismatch", ");", ""]
    for copy in ("original", "tied"):
        lines += [f"  wire {escaped('%s_%s' % (copy, name.lstrip(chr(92))))};" for name in outputs]
    lines += [""]
    for module, copy in (("tie_region", "original"), ("tie_region_tied", "tied")):
        connections = [f"    .{escaped(name)}({escaped(name)})" for name in inputs]
        connections += [f"    .{escaped(name)}({escaped('%s_%s' % (copy, name.lstrip(chr(92))))})" for name in outputs]
        lines += [f"  {module} u_{copy} (", ",\n".join(connections), "  );", ""]
    differs = " ||\n      ".join(
        f"({escaped('original_' + name.lstrip(chr(92)))} != {escaped('tied_' + name.lstrip(chr(92)))})" for name in outputs)
    lines += [
        "  // compared from the first reset on, which the tie may leave undone",
        "  reg reset_seen_q = 1'b0;",
        "  always @($global_clock) begin",
        f"    reset_seen_q <= reset_seen_q || !{escaped(reset)};",
        "  end",
        "",
        f"  assign mismatch = (reset_seen_q || !{escaped(reset)}) && (",
        f"      {differs});",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stdcell-lib", required=True)
    parser.add_argument("--io-lib", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--ties", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", default="")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # the region of the netlist that holds every tie
    (out / "region.ys").write_text(region_script(args, out))
    result = subprocess.run(["yosys", "-q", "-l", str(out / "region.log"), "-s", str(out / "region.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("prove_ties: the region was not cut from the netlist, see region.log")
    region = (out / "region.v").read_text()
    inputs, outputs = ports(region)

    # rst_n as it leaves its pad
    pad = re.search(r"\\u_pad_ring\.u_pad_rst_n\s*\(\s*\.p2c\((\S+?)\)", pathlib.Path(args.netlist).read_text())
    if not pad or pad.group(1) not in inputs:
        sys.exit("prove_ties: rst_n does not enter the region from its pad")
    reset = pad.group(1)
    print(f"prove_ties: region of {region.count('sg13g2_')} cells, {len(inputs)} inputs, {len(outputs)} outputs, "
          f"reset {reset}")

    # one miter for each tie
    status = 0
    for line in pathlib.Path(args.ties).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, fault, expect = line.split()
        if args.only and name not in args.only.split(","):
            continue
        register, pin = fault.split(":")
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "tied.v").write_text(tie(region, register, pin))
        (folder / "tie_miter.v").write_text(harness(inputs, outputs, reset))
        command = [sys.executable, str(pathlib.Path(__file__).with_name("prove.py")), "--name", f"{name} {fault}",
                   "--out", str(folder), "--harness", str(folder / "tie_miter.v"), "--top", "tie_miter",
                   "--liberty", args.stdcell_lib, "--verilog", str(out / "region.v"), str(folder / "tied.v"),
                   "--multiclock", "--free-start", "--timeout", str(args.timeout), "--expect", expect]
        if subprocess.run(command).returncode != 0:
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
