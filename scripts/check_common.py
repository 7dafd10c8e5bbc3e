import os
import re
import subprocess
import sys
from pathlib import Path

PASS, FAIL, CANNOT_RUN = 0, 1, 2

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
MACROS = ("fakeram_256x128", "fakeregfile_128x64")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


class CannotRun(Exception):
    pass


# a check that stops early still prints a line for every figure
class Report:

    def __init__(self, figures):
        self.figures = figures
        self.printed = set()
        self.failed = False

    def result(self, figure, value, limit, passed, unit_format="{:.1f}"):
        shown = unit_format.format(value) if isinstance(value, float) else str(value)
        print(f"CHECK {figure} {shown} limit {limit} {'PASS' if passed else 'FAIL'}", flush=True)
        self.printed.add(figure)
        self.failed |= not passed

    def abort(self, reason):
        print(f"error: {reason}", file=sys.stderr, flush=True)
        for figure, limit in self.figures.items():
            if figure not in self.printed:
                print(f"CHECK {figure} none limit {limit} FAIL", flush=True)
        sys.exit(CANNOT_RUN)


def run_check(figures, body):
    report = Report(figures)
    try:
        body(report)
    except CannotRun as error:
        report.abort(str(error))
    except Exception as error:
        report.abort(f"{type(error).__name__}: {error}")
    missing = [figure for figure in figures if figure not in report.printed]
    if missing:
        report.abort(f"no result for {', '.join(missing)}")
    sys.exit(FAIL if report.failed else PASS)


def existing(path, what):
    if not path:
        raise CannotRun(f"no {what} given")
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


# flow settings as the make include states them, a variant's over those of the file it includes
def flow_settings(path):
    path = existing(path, "flow settings")
    settings = {}
    for line in path.read_text().splitlines():
        included = re.match(r"include\s+\$\(PROJECT_DIR\)/(\S+)$", line)
        setting = re.match(r"export\s+(\w+)\s*=\s*(.*)$", line)
        if included:
            settings.update(flow_settings(ROOT / included.group(1)))
        elif setting:
            settings[setting.group(1)] = setting.group(2).strip()
    return settings


def cell_lefs():
    lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in FLAVOURS]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in MACROS]
    return [existing(lef, "LEF") for lef in lefs]


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"width": 0.0, "height": 0.0, "class": ""}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    text = existing(path, "DEF").read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} components and holds {len(components)}")
    return {"scale": scale, "die": die_box, "rows": rows, "components": components}


def is_physical(master, info):
    return info["class"].startswith(PHYSICAL_CLASSES) or re.match(r"(TAPCELL|FILLER|DECAP)", master) is not None


def classify(components, masters):
    groups = {"logic": [], "physical": [], "macro": []}
    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        raise CannotRun(f"no LEF for {', '.join(unknown[:5])}")
    for name, master in components:
        info = masters[master]
        if info["class"].startswith("BLOCK"):
            groups["macro"].append((name, master))
        elif is_physical(master, info):
            groups["physical"].append((name, master))
        else:
            groups["logic"].append((name, master))
    return groups


def area(cells, masters):
    return sum(masters[master]["width"] * masters[master]["height"] for _, master in cells)


def tool(variable, default):
    command = os.environ.get(variable, default).split()
    return command


def flavours(components):
    found = {master.rsplit("_", 1)[-1] for _, master in components if "_ASAP7_75t_" in master}
    return [tag for tag in FLAVOURS if tag in found] or ["R"]


# pairs of CORNER=PATH, or one path for every corner; none at all means estimated wires
def corner_files(values, corners):
    files = {}
    for value in values or []:
        corner, _, path = value.rpartition("=")
        for name in ([corner] if corner else corners):
            files[name] = str(existing(path, "SPEF").resolve())
    missing = [corner for corner in corners if corner not in files]
    if files and missing:
        raise CannotRun(f"no parasitics for corner {', '.join(missing)}")
    if not files:
        print("no SPEF given, so the wires are estimated from placement")
    return {corner: files.get(corner, "") for corner in corners}


def run_tcl(script, environment, log, program="openroad"):
    variable = {"openroad": "CHECK_OPENROAD", "sta": "CHECK_STA"}[program]
    command = tool(variable, program) + ["-no_splash", "-exit", str(script)]
    result = subprocess.run(command, env={**os.environ, "FLOW_HOME": str(FLOW_HOME), **environment}, capture_output=True, text=True)
    output = result.stdout + result.stderr
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    Path(log).write_text(output)
    if result.returncode != 0:
        errors = [line for line in output.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise CannotRun(f"{Path(script).name} exit {result.returncode}: {errors[-1] if errors else 'see ' + str(log)}")
    return output


def work_folder(check):
    folder = Path(os.environ.get("CHECK_WORK", ROOT / "build" / "checks")) / check
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def simulate(folder, top, sources, settings=None, name="simulation"):
    command = os.environ.get("CHECK_SIMULATE", str(ROOT / "tools" / "simulate.sh")).split()
    result = subprocess.run(command + [str(folder), top] + [str(source) for source in sources],
                            env={**os.environ, **(settings or {})}, capture_output=True, text=True)
    log = folder / f"{name}.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"the simulation of {top} exited {result.returncode}; see {log}")
    return result.stdout


# slews of data nets and hold slack of endpoints at one corner, from scripts/eco_sizing.tcl
def data_nets_and_hold(corner, environment, folder, hold_limit):
    hold_report = folder / f"{corner}_hold.txt"
    hold_report.unlink(missing_ok=True)
    output = run_tcl(ROOT / "scripts" / "eco_sizing.tcl",
                     {**environment, "CHECK_CORNER": corner, "CHECK_HOLD_REPORT": str(hold_report)}, folder / f"{corner}.log")
    if not re.search(r"^DONE$", output, re.M) or not hold_report.exists():
        raise CannotRun(f"eco_sizing.tcl stopped early at corner {corner}")
    slews = {net: float(slew) for net, slew in re.findall(r"^SLEW (\S+) (\S+)$", output, re.M)}
    data_nets = int(re.search(r"^DATA_NETS (\d+)", output, re.M).group(1))

    # endpoint table rows: pin, optional (cell), required, actual, slack
    endpoints = set()
    for line in hold_report.read_text().splitlines():
        row = re.match(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if row and float(row.group(4)) < hold_limit:
            endpoints.add(row.group(1))
    return slews, endpoints, data_nets
