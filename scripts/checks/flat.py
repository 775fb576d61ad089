import argparse
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TIMER = os.environ.get("TIMER_RUN", str(ROOT / "tools/timer.sh"))
SESSION = ROOT / "scripts/checks/flat_session.tcl"
ESTIMATE = ROOT / "scripts/checks/level_parasitics.tcl"
NUMBER = r"-?(?:\d+\.\d+|\d+|inf|nan)(?:e[-+]?\d+)?"


class CheckError(Exception):
    pass


def arguments(description, modes):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--level", action="append", metavar="NAME=NETLIST,SPEF|NAME=DATABASE.odb",
                        help="the top first, then each hardened block; a SPEF path may hold {corner} or {CORNER}")
    parser.add_argument("--sdc", help="constraints of the top (default constraints/TOP.sdc)")
    parser.add_argument("--modes", default=modes)
    parser.add_argument("--corners", default="ss,ff")
    parser.add_argument("--clock-pin", default="core_clk")
    parser.add_argument("--work", default="build/checks_signoff/flat")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    return parser


def default_levels():
    return [f"{level}=build/{level}/6_final.v,build/{level}/6_final.spef" for level in ("crb_top", "crb_slice")]


def run_timer(script, log, environment, timeout):
    command = [TIMER, str(script), str(log)]
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, cwd=ROOT, timeout=timeout,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script.name} ran past {timeout} s (log {log})")
    except OSError as error:
        raise CheckError(f"the timer did not start: {error}")
    text = Path(log).read_text() if Path(log).is_file() else ""
    errors = [line for line in text.splitlines() if line.startswith("[ERROR")]
    if result.returncode != 0 or errors:
        first = f": {errors[0]}" if errors else ""
        raise CheckError(f"{script.name} exited with {result.returncode} (log {log}){first}")
    return text


def prepare(options):
    # Each level is a netlist with its SPEF, or a placed database whose parasitics are estimated here.
    work = ROOT / options.work
    work.mkdir(parents=True, exist_ok=True)
    levels = []
    for entry in options.level or default_levels():
        if "=" not in entry:
            raise CheckError(f"--level {entry}: NAME=... expected")
        name, value = entry.split("=", 1)
        if value.endswith(".odb"):
            database = ROOT / value
            if not database.is_file():
                raise CheckError(f"no database {value}")
            netlist, spef = work / f"{name}.v", work / f"{name}.spef"
            environment = {"LEVEL": name, "LEVEL_DB": str(database), "LEVEL_SPEF": str(spef),
                           "LEVEL_NETLIST": str(netlist)}
            text = run_timer(ESTIMATE, work / f"{name}.estimate.log", environment, options.timeout)
            if f"level_parasitics {name} done" not in text:
                raise CheckError(f"the estimate of {name} did not finish")
            levels.append((name, str(netlist), str(spef), "estimated from placement"))
        else:
            parts = value.split(",")
            if len(parts) != 2:
                raise CheckError(f"--level {entry}: NETLIST,SPEF expected")
            levels.append((name, str(ROOT / parts[0]), str(ROOT / parts[1]), "from SPEF"))
    for name, netlist, spef, _ in levels:
        for corner in options.corners.split(","):
            for path in (netlist, corner_file(spef, corner)):
                if not os.path.isfile(path):
                    raise CheckError(f"level {name}: no file {path}")
    return levels


def corner_file(path, corner):
    return path.replace("{corner}", corner).replace("{CORNER}", corner.upper())


def block_instances(levels):
    # Instances of each block in the top's netlist, as the netlist writer names them.
    top_netlist = Path(levels[0][1]).read_text()
    instances = []
    for name, _, spef, _ in levels[1:]:
        found = re.findall(rf"^\s*{re.escape(name)}\s+\\?(\S+)\s*\(", top_netlist, flags=re.M)
        if not found:
            raise CheckError(f"the top's netlist has no instance of {name}")
        instances += [(instance, spef) for instance in found]
    return instances


def run_session(options, levels, instances, mode, corner, extra=None):
    work = ROOT / options.work
    top = levels[0][0]
    sdc = options.sdc or f"constraints/{top}.sdc"
    if not (ROOT / sdc).is_file():
        raise CheckError(f"no constraints {sdc}")
    environment = {
        "FLAT_LEVELS": " ".join(level[0] for level in levels),
        "FLAT_NETLISTS": " ".join(level[1] for level in levels),
        "FLAT_TOP_SPEF": corner_file(levels[0][2], corner),
        "FLAT_BLOCK_SPEFS": " ".join(f"{instance} {corner_file(spef, corner)}" for instance, spef in instances),
        "FLAT_SDC": str(ROOT / sdc),
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_CLOCK_PIN": options.clock_pin,
        "FLAT_REPORTS": str(work / "reports"),
        "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        **(extra or {}),
    }
    log = work / f"{mode}_{corner}.log"
    text = run_timer(SESSION, log, environment, options.timeout)
    return parse_session(text, log)


def parse_session(text, log):
    figures = {"arrivals": {}, "insertion": {}, "pins": {}, "notes": []}
    for line in text.splitlines():
        if not line.startswith("flat "):
            continue
        words = line.split()
        if words[1] in ("unannotated", "unclocked"):
            figures["notes"].append(line)
        elif words[1] == "annotation":
            figures["unannotated"] = int(words[3])
        elif words[1] == "timing":
            figures["timing"] = pairs(words[6:], line)
        elif words[1] == "skew":
            figures["unclocked"] = int(words[7])
        elif words[1] == "arrivals":
            figures["arrivals"][words[2]] = pairs(words[3:], line)
        elif words[1] == "insertion":
            figures["insertion"][words[2]] = {"pin_ps": float(words[4]), **pairs(words[6:], line)}
        elif words[1] == "pin":
            figures["pins"][words[2]] = pairs(words[3:], line)
        elif words[1] == "tree":
            figures["tree"] = pairs(words[2:], line)
        elif words[1] == "done":
            figures["done"] = True
        else:
            raise CheckError(f"unparsed line in {log}: {line}")
    for key in ("unannotated", "timing", "unclocked", "done"):
        if key not in figures:
            raise CheckError(f"{log}: no {key} figures")
    if "all" not in figures["arrivals"]:
        raise CheckError(f"{log}: no clock arrivals")
    return figures


def pairs(words, line):
    if len(words) % 2:
        raise CheckError(f"unparsed figures: {line}")
    values = {}
    for key, value in zip(words[::2], words[1::2]):
        if not re.fullmatch(NUMBER, value, flags=re.I):
            raise CheckError(f"unparsed figure {key} in: {line}")
        values[key] = float(value)
    return values


def describe(levels, instances):
    parts = ", ".join(f"{name} parasitics {source}" for name, _, _, source in levels)
    blocks = " ".join(instance for instance, _ in instances) or "none"
    return f"{parts}; block instances {blocks}"


def finite(value):
    return abs(value) < 1e20
