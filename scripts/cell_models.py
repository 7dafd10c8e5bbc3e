import gzip
import re
from pathlib import Path

from check_common import PLATFORM, CannotRun

FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def liberty_files(flavours):
    files = []
    for flavour in flavours:
        for family, release in FAMILIES.items():
            stem = PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{family}_{VT_NAMES[flavour]}_TT_nldm_{release}.lib"
            files.append(stem if stem.exists() else stem.with_name(stem.name + ".gz"))
    return files


def read_text(path):
    return gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()


def cell_groups(text, wanted):
    found = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        if name not in wanted or name in found:
            continue
        depth, position = 1, match.end()
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position, brace)
            if opening >= 0:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        found[name] = text[match.end():position - 1]
    return found


def top_groups(body):
    groups = []
    for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{", body):
        start = match.start()
        depth_before = body.count("{", 0, start) - body.count("}", 0, start)
        if depth_before != 0:
            continue
        depth, position = 1, match.end()
        while depth:
            brace = body.find("}", position)
            opening = body.find("{", position, brace)
            if opening >= 0:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        groups.append((match.group(1), match.group(2).strip().strip('"'), body[match.end():position - 1]))
    return groups


def attribute(text, name):
    flat = re.sub(r"\{[^{}]*\}", "", text)
    while re.search(r"\{[^{}]*\}", flat):
        flat = re.sub(r"\{[^{}]*\}", "", flat)
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", flat)
    return match.group(1).strip() if match else None


def verilog(expression):
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def edge(expression):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression)
    if not match:
        raise CannotRun(f"cell models: cannot turn {expression!r} into an edge")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(name, body):
    pins, lines = [], []
    for kind, argument, text in top_groups(body):
        if kind == "pin":
            direction = attribute(text, "direction")
            if direction in ("input", "output"):
                pins.append((direction, argument, attribute(text, "function") or attribute(text, "state_function")))
        elif kind == "ff":
            state, inverse = [word.strip() for word in argument.split(",")]
            clock = attribute(text, "clocked_on")
            following = verilog(attribute(text, "next_state"))
            clear, preset = attribute(text, "clear"), attribute(text, "preset")
            events = [edge(clock)] + [edge(condition) for condition in (clear, preset) if condition]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  always @({' or '.join(events)})")
            branches = []
            if clear:
                branches.append(f"if ({verilog(clear)}) {state} <= 1'b0;")
            if preset:
                branches.append(f"if ({verilog(preset)}) {state} <= 1'b1;")
            branches.append(f"{state} <= {following};")
            lines.append("    " + " else ".join(branches))
        elif kind == "latch":
            state, inverse = [word.strip() for word in argument.split(",")]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  always @* if ({verilog(attribute(text, 'enable'))}) {state} <= {verilog(attribute(text, 'data_in'))};")

    # the clock gate keeps its enable in a latch that is open while the clock is low
    if attribute(body, "clock_gating_integrated_cell"):
        names = [pin for _, pin, _ in pins]
        if not {"CLK", "ENA", "SE", "GCLK"} <= set(names):
            raise CannotRun(f"cell models: clock gate {name} has pins {names}")
        lines.append("  reg IQ;")
        lines.append("  always @* if (!CLK) IQ <= ENA | SE;")
        pins = [(direction, pin, "CLK & IQ" if pin == "GCLK" else function) for direction, pin, function in pins]

    ports = ", ".join(f"{direction} {pin}" for direction, pin, _ in pins)
    lines = [f"module {name} ({ports});"] + lines
    for direction, pin, function in pins:
        if direction == "output":
            if not function:
                raise CannotRun(f"cell models: output {name}/{pin} has no function")
            lines.append(f"  assign {pin} = {verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# flops assign without blocking, so that clock tree depth in a zero-delay netlist cannot race a shift
def write_models(cells, flavours, path):
    wanted = {cell for cell in cells if "_ASAP7_75t_" in cell}
    bodies = {}
    for library in liberty_files(flavours):
        bodies.update(cell_groups(read_text(library), wanted - set(bodies)))
    text = [model(name, bodies[name]) for name in sorted(bodies)]
    # cells without signals (taps, fill, decap) have no Liberty entry, and an empty module serves
    for name in sorted(wanted - set(bodies)):
        if re.match(r"(TAPCELL|FILLER|DECAP)", name):
            text.append(f"module {name} ();\nendmodule\n")
        else:
            raise CannotRun(f"cell models: no Liberty entry for {name}")
    Path(path).write_text("".join(text))
