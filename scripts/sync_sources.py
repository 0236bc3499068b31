import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="Synchronizer sources of a sign-off configuration, as Tcl lists.")
    parser.add_argument("config")
    arguments = parser.parse_args()
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        with open(include, "rb") as handle:
            if "crossing" in tomllib.load(handle):
                sys.exit(f"sync_sources: {include} lists crossings, and only those of the configuration itself are read")

    # the main mode
    modes = config.get("mode", [])
    if not modes or not modes[0].get("sdc"):
        sys.exit(f"sync_sources: {arguments.config} has no mode with constraints")
    main_mode = modes[0]["name"]
    print(" ".join(["mode", main_mode] + modes[0]["sdc"]))

    # synchronizer entries
    count = 0
    for number, entry in enumerate(config.get("crossing", []), start=1):
        if entry.get("scheme") != "synchroniser":
            continue
        if "modes" in entry and main_mode not in entry["modes"]:
            sys.exit(f"sync_sources: crossing entry {number} leaves out mode {main_mode}, in which the stages are traced")
        names = entry.get("from", [])
        if not names:
            sys.exit(f"sync_sources: crossing entry {number} names no source")
        for name in names + entry.get("to", []):
            if not name or any(character in name for character in " \t{}\\\"$"):
                sys.exit(f"sync_sources: crossing entry {number} has the name '{name}', which is not a plain name")
        print(" ".join(["from", str(number)] + names))
        if entry.get("to"):
            print(" ".join(["to", str(number)] + entry["to"]))
        count += 1
    if count == 0:
        sys.exit(f"sync_sources: {arguments.config} lists no synchronizer")


if __name__ == "__main__":
    main()
