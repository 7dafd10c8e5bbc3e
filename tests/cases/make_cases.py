#!/usr/bin/env -S python3 -B
import argparse
import json
from pathlib import Path

SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "0"
*PROGRAM "make_cases.py"
*VERSION "0"
*DESIGN_FLOW "0"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def spef(design, nets):
    # nets: name -> (capacitance fF, driver, loads); a pin is INST:PIN or a port name
    text = [SPEF_HEADER.format(design=design)]
    for name, (capacitance, driver, loads) in nets.items():
        text.append(f"*D_NET {name} {capacitance}\n*CONN\n")
        for pin, direction in [(driver, "O" if ":" in driver else "I")] + [(load, "I" if ":" in load else "O") for load in loads]:
            text.append(f"{'*I' if ':' in pin else '*P'} {pin} {direction}\n")
        text.append(f"*CAP\n1 {driver} {capacitance}\n*RES\n")
        text += [f"{index} {driver} {load} 1.0\n" for index, load in enumerate(loads, 1)]
        text.append("*END\n\n")
    return "".join(text)


def connect(cells, inputs, outputs):
    nets = {}
    for inst, master, pins in cells:
        for pin, net in pins.items():
            entry = nets.setdefault(net, {"driver": None, "loads": []})
            if pin in ("Y", "QN", "CON", "SN"):
                entry["driver"] = f"{inst}:{pin}"
            else:
                entry["loads"].append(f"{inst}:{pin}")
    for port in inputs:
        nets[port]["driver"] = port
    for port in outputs:
        nets[port]["loads"].append(port)
    return nets


def placed_def(design, cells, nets, ports):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 30000 30000 ) ;"]
    for row in range(100):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + 270 * row} {'N' if row % 2 == 0 else 'FS'} DO 518 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    for index, (inst, master, _) in enumerate(cells):
        lines.append(f"- {inst} {master} + PLACED ( {2160 + 1080 * index} 1080 ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for pin, direction in ports.items():
        lines.append(f"- {pin} + NET {pin} + DIRECTION {direction} + USE {'CLOCK' if pin == 'clk' else 'SIGNAL'} ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, entry in nets.items():
        members = [f"( PIN {net} )" if pin == net else "( {} {} )".format(*pin.split(":")) for pin in [entry["driver"]] + entry["loads"]]
        lines.append(f"- {net} {' '.join(members)} ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def layout(folder):
    # a square, half-empty block of SLVT cells with an unbalanced clock chain, a hold race,
    # a weak driver on a long net and a large share of hold buffers
    cells = [("clkbuf_0", "BUFx2_ASAP7_75t_SL", {"A": "clk", "Y": "clock_0"})]
    for index in range(1, 9):
        cells.append((f"clkbuf_{index}", "BUFx2_ASAP7_75t_SL", {"A": f"clock_{index - 1}", "Y": f"clock_{index}"}))
    cells += [
        ("launch", "DFFHQNx1_ASAP7_75t_SL", {"CLK": "clock_0", "D": "din", "QN": "early"}),
        ("capture", "DFFHQNx1_ASAP7_75t_SL", {"CLK": "clock_8", "D": "early", "QN": "late"}),
        ("weak", "INVxp33_ASAP7_75t_SL", {"A": "late", "Y": "slow"}),
    ]
    for index in range(1, 7):
        cells.append((f"hold{index}", "BUFx4_ASAP7_75t_SL", {"A": "slow", "Y": "dout" if index == 1 else f"spare_{index}"}))

    nets = connect(cells, inputs=("clk", "din"), outputs=("dout",))
    (folder / "bad_block.def").write_text(placed_def("bad_block", cells, nets, {"clk": "INPUT", "din": "INPUT", "dout": "OUTPUT"}))

    capacitance = {net: 60.0 if net == "slow" else 12.0 if net.startswith("clock") else 2.0 for net in nets}
    (folder / "bad_block.spef").write_text(spef("bad_block", {
        net: (capacitance[net], entry["driver"], entry["loads"]) for net, entry in nets.items()}))
    (folder / "bad_block.sdc").write_text("\n".join([
        "create_clock -name clk -period 500 [get_ports clk]",
        "set_clock_uncertainty -hold 6 [get_clocks clk]",
        "set_input_delay -clock clk 0 [get_ports din]",
        "set_output_delay -clock clk 0 [get_ports dout]",
        "set_max_transition 120 [current_design]",
    ]) + "\n")


# the write clock of a bitmap macro hangs alone on a weak buffer with a long wire, which keeps its
# arrival near the flops' but slows its edge past the transition limit
def slow_clock_pin(folder):
    cells = [("clkbuf_slow", "BUFx2_ASAP7_75t_SL", {"A": "clk", "Y": "clock_slow"})]
    for index in range(3):
        cells.append((f"clkbuf_{index}", "BUFx6f_ASAP7_75t_SL", {"A": f"clock_{index - 1}" if index else "clk", "Y": f"clock_{index}"}))
    cells += [
        ("bitmap", "fakeregfile_128x64", {"rclk": "clock_2", "wclk": "clock_slow"}),
        ("launch", "DFFHQNx1_ASAP7_75t_SL", {"CLK": "clock_2", "D": "din", "QN": "early"}),
        ("capture", "DFFHQNx1_ASAP7_75t_SL", {"CLK": "clock_2", "D": "early", "QN": "dout"}),
    ]

    nets = connect(cells, inputs=("clk", "din"), outputs=("dout",))
    (folder / "slow_clock_pin.def").write_text(placed_def("slow_clock_pin", cells, nets, {"clk": "INPUT", "din": "INPUT", "dout": "OUTPUT"}))

    capacitance = {net: 10.0 if net == "clock_slow" else 2.0 for net in nets}
    (folder / "slow_clock_pin.spef").write_text(spef("slow_clock_pin", {
        net: (capacitance[net], entry["driver"], entry["loads"]) for net, entry in nets.items()}))
    (folder / "slow_clock_pin.sdc").write_text("\n".join([
        "create_clock -name clk -period 1111 [get_ports clk]",
        "set_input_delay -clock clk 0 [get_ports din]",
        "set_output_delay -clock clk 0 [get_ports dout]",
    ]) + "\n")


def netlist(folder):
    # seventeen chains of two scan flops; chain 5 sits behind a clock gate whose test pin is
    # tied low, so it never shifts, never sees a reset edge and drives xchg_ready unknown
    lines = ["module evsched (clk, reg_clk, rst_n, reg_rst_n, test_mode, scan_en, scan_in, scan_out,",
             "  xchg_ready, xchg_link_up, ret_credit, iss_valid, iss_link_up, step_done, reg_ack);",
             "  input clk, reg_clk, rst_n, reg_rst_n, test_mode, scan_en;",
             "  input [16:0] scan_in;",
             "  output [16:0] scan_out;",
             "  output xchg_ready, xchg_link_up, iss_link_up, step_done, reg_ack;",
             "  output [7:0] ret_credit;",
             "  output [7:0] iss_valid;",
             "  wire low, stuck_clock;",
             "  TIELOx1_ASAP7_75t_R tie (.L(low));",
             "  ICGx2_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(stuck_clock));"]
    for chain in range(17):
        clock = "stuck_clock" if chain == 5 else "reg_clk" if chain == 16 else "clk"
        lines.append(f"  wire middle_{chain};")
        lines.append(f"  SDFHx1_ASAP7_75t_R first_{chain} (.CLK({clock}), .D(low), .SE(scan_en), .SI(scan_in[{chain}]), .QN(middle_{chain}));")
        lines.append(f"  SDFHx1_ASAP7_75t_R second_{chain} (.CLK({clock}), .D(low), .SE(scan_en), .SI(middle_{chain}), .QN(scan_out[{chain}]));")
    lines += ["  assign xchg_ready = scan_out[5];", "  assign xchg_link_up = scan_out[0];",
              "  assign ret_credit = {scan_out[7:0]};", "  assign iss_valid = {scan_out[15:8]};",
              "  assign iss_link_up = scan_out[16];", "  assign step_done = scan_out[1];",
              "  assign reg_ack = scan_out[16];", "endmodule"]
    (folder / "bad_netlist.v").write_text("\n".join(lines) + "\n")


def power(folder):
    # every flop toggles on an ungated clock, so idle costs as much as full load
    cells = []
    for index in range(4):
        cells.append((f"flop_{index}", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clk", "D": f"state[{index}]", "QN": f"state[{index}]"}))
        cells.append((f"drive_{index}", "BUFx2_ASAP7_75t_R", {"A": f"state[{index}]", "Y": f"q[{index}]"}))
    lines = ["module toggler (clk, q);", "  input clk;", "  output [3:0] q;", "  wire [3:0] state;"]
    for inst, master, pins in cells:
        lines.append(f"  {master} {inst} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});")
    lines.append("endmodule")
    (folder / "toggler.v").write_text("\n".join(lines) + "\n")

    outputs = [f"q[{index}]" for index in range(4)]
    nets = connect(cells, inputs=("clk",), outputs=outputs)
    (folder / "toggler.def").write_text(placed_def("toggler", cells, nets, {"clk": "INPUT", **{port: "OUTPUT" for port in outputs}}))
    capacitance = {net: 5.0 if net.startswith("q") else 2.0 for net in nets}
    (folder / "toggler.spef").write_text(spef("toggler", {
        net: (capacitance[net], entry["driver"], entry["loads"]) for net, entry in nets.items()}))
    (folder / "toggler.sdc").write_text("create_clock -name clk -period 1111 [get_ports clk]\nset_load 5 [all_outputs]\n")

    (folder / "toggler_tb.sv").write_text("\n".join([
        "`timescale 1ns/1ps", "module toggler_tb;", "  logic clk = 1'b0;", "  wire [3:0] q;",
        "  toggler dut (.clk(clk), .q(q));", "  always #0.5555 clk = ~clk;", "  initial begin",
        "    #100 $display(\"FIGURE idle_start_ns %.1f\", $realtime);",
        "    #200 $display(\"FIGURE idle_end_ns %.1f\", $realtime);",
        "    $display(\"FIGURE load_start_ns %.1f\", $realtime);",
        "    #200 $display(\"FIGURE load_end_ns %.1f\", $realtime);",
        "    $display(\"BENCH PASS\");", "    $finish;", "  end", "endmodule"]) + "\n")
    (folder / "toggler.json").write_text(json.dumps({
        "top": "toggler", "files": [str(folder / "toggler.v")], "model": None, "clocks": [{"port": "clk", "period_ns": 1.111}],
        "bench": {"top": "toggler_tb", "files": [str(folder / "toggler_tb.sv")], "plusargs": ["+test=workload"]}}, indent=1))


# views of a two-port block whose fast model was written with the slow libraries loaded, and
# whose netlist turned the output into an input
def views(folder):
    folder = folder / "bad_views"
    folder.mkdir(exist_ok=True)
    (folder / "bad_block.gds").write_bytes(bytes(16))
    (folder / "bad_block.spef").write_text(SPEF_HEADER.format(design="bad_block"))
    for mode in ("func", "shift"):
        (folder / f"bad_block_{mode}.sdc").write_text("create_clock -name clk -period 1111 [get_ports clk]\n")
    (folder / "bad_block.lef").write_text("\n".join([
        "MACRO bad_block", "  CLASS BLOCK ;", "  SIZE 10 BY 10 ;",
        "  PIN clk", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "  END clk",
        "  PIN dout", "    DIRECTION OUTPUT ;", "    USE SIGNAL ;", "  END dout",
        "  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD",
        "END bad_block", ""]))
    (folder / "bad_block.v").write_text("module bad_block (clk,\n    dout);\n input clk;\n input dout;\nendmodule\n")
    for corner, delay in (("FF", 300.0), ("TT", 250.0), ("SS", 550.0)):
        (folder / f"bad_block_{corner}.lib").write_text("\n".join([
            f"library (bad_block_{corner}) {{", "  time_unit : \"1ps\";", "  cell (\"bad_block\") {",
            "    pin(\"clk\") {", "      direction : input;", "      clock : true;", "    }",
            "    pin(\"dout\") {", "      direction : output;", "      timing() {", "        related_pin : \"clk\";",
            "        timing_type : rising_edge;", "        cell_rise(scalar) {", f"          values(\"{delay}\");",
            "        }", "      }", "    }", "  }", "}", ""]))


# A and B views of a two-port block: B moved a pin of the abstract, and its clock-to-output grew
# although the only cell that the ECO added is a hold buffer on the input
def steppings(folder):
    folder = folder / "bad_steppings"
    flop = ("flop", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clk", "D": "din", "QN": "state"})
    drive = ("drive", "BUFx2_ASAP7_75t_R", {"A": "state", "Y": "dout"})
    ports = {"clk": "INPUT", "din": "INPUT", "dout": "OUTPUT"}
    layouts = {"A": [flop, drive],
               "B": [(flop[0], flop[1], {**flop[2], "D": "din_late"}), drive,
                     ("hold1", "BUFx2_ASAP7_75t_R", {"A": "din", "Y": "din_late"})]}
    figures = {"A": (20.0, 30.0, 100.0, "1.0 9.0 1.1 9.2"), "B": (5.0, 45.0, 130.0, "1.0 8.0 1.1 8.2")}
    for stepping, cells in layouts.items():
        (folder / stepping).mkdir(parents=True, exist_ok=True)
        nets = connect(cells, inputs=("clk", "din"), outputs=("dout",))
        (folder / f"{stepping.lower()}.def").write_text(placed_def("bad_block", cells, nets, ports))
        hold, setup, clock_to_output, pin_box = figures[stepping]
        (folder / stepping / "bad_block.lef").write_text("\n".join([
            f"# generated by make {'views' if stepping == 'A' else 'views-b'}",
            "MACRO bad_block", "  CLASS BLOCK ;", "  SIZE 10 BY 10 ;",
            "  PIN dout", "    DIRECTION OUTPUT ;", "    PORT", "      LAYER M4 ;", f"        RECT {pin_box} ;",
            "    END", "  END dout", "END bad_block", ""]))
        for corner in ("SS", "TT", "FF"):
            (folder / stepping / f"bad_block_{corner}.lib").write_text("\n".join([
                f"library (bad_block_{corner}) {{", "  time_unit : \"1ps\";", "  cell (\"bad_block\") {",
                "    pin(\"clk\") {", "      direction : input;", "      clock : true;", "    }",
                "    pin(\"din\") {", "      direction : input;", "      capacitance : 0.6;",
                "      timing() {", "        related_pin : \"clk\";", "        timing_type : hold_rising;",
                f"        rise_constraint(scalar) {{ values(\"{hold}\"); }}", "      }",
                "      timing() {", "        related_pin : \"clk\";", "        timing_type : setup_rising;",
                f"        rise_constraint(scalar) {{ values(\"{setup}\"); }}", "      }", "    }",
                "    pin(\"dout\") {", "      direction : output;", "      timing() {", "        related_pin : \"clk\";",
                "        timing_type : rising_edge;", f"        cell_rise(scalar) {{ values(\"{clock_to_output}\"); }}",
                "      }", "    }", "  }", "}", ""]))


# chain cases that shift cleanly and break one rule each. The long case has one clk chain of 851
# flops among chains of 850, and in the uneven case two chains differ by two flops while no
# neighbours differ by more than one.
LONG_CHAIN = [851] + [850] * 15 + [2]
UNEVEN_CHAINS = [3] * 3 + [2] + [3] * 8 + [4] + [3] * 3 + [2]
FLOORPLAN_PORTS = [f"{name}[{index}]" for name in ("xchg_data", "iss_valid", "ret_valid") for index in range(8)]


def chain_cells(lengths):
    cells = []
    for chain, length in enumerate(lengths):
        clock = "reg_clk" if chain == len(lengths) - 1 else "clk"
        source = f"scan_in[{chain}]"
        for index in range(length):
            output = f"scan_out[{chain}]" if index == length - 1 else f"link_{chain}_{index}"
            cells.append((f"flop_{chain}_{index}", "SDFHx1_ASAP7_75t_R",
                          {"CLK": clock, "D": "low", "SE": "scan_en", "SI": source, "QN": output}))
            source = output
    return cells


def chain_netlist(folder, name, lengths, extra=()):
    lines = ["module evsched (clk, reg_clk, rst_n, reg_rst_n, test_mode, scan_en, scan_in, scan_out);",
             "  input clk, reg_clk, rst_n, reg_rst_n, test_mode, scan_en;",
             f"  input [{len(lengths) - 1}:0] scan_in;",
             f"  output [{len(lengths) - 1}:0] scan_out;",
             "  wire low;",
             "  TIELOx1_ASAP7_75t_R tie (.L(low));"]
    for chain, length in enumerate(lengths):
        lines += [f"  wire link_{chain}_{index};" for index in range(length - 1)]
    for inst, master, pins in chain_cells(lengths):
        lines.append(f"  {master} {inst} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});")
    lines += list(extra)
    lines.append("endmodule")
    (folder / f"{name}.v").write_text("\n".join(lines) + "\n")


# the same chains as an unplaced layout, with the ports and supply nets that the floorplan check
# reads before it reaches the chains
def chain_layout(folder, name, lengths):
    cells = chain_cells(lengths)
    inputs = ["clk", "reg_clk", "scan_en"] + [f"scan_in[{chain}]" for chain in range(len(lengths))]
    outputs = [f"scan_out[{chain}]" for chain in range(len(lengths))]
    nets = {}
    for inst, _, pins in cells:
        for pin, net in pins.items():
            if net != "low":
                nets.setdefault(net, []).append(f"( {inst} {pin} )")
    for port in inputs + outputs + FLOORPLAN_PORTS:
        nets.setdefault(port, []).insert(0, f"( PIN {port} )")

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN evsched ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 30000 30000 ) ;"]
    for row in range(100):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + 270 * row} {'N' if row % 2 == 0 else 'FS'} DO 518 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    lines += [f"- {inst} {master} ;" for inst, master, _ in cells]
    lines += ["END COMPONENTS", f"PINS {len(inputs) + len(outputs) + len(FLOORPLAN_PORTS)} ;"]
    for port in inputs + outputs + FLOORPLAN_PORTS:
        direction = "INPUT" if port in inputs or port.startswith(("xchg", "ret")) else "OUTPUT"
        lines.append(f"- {port} + NET {port} + DIRECTION {direction} + USE {'CLOCK' if 'clk' in port else 'SIGNAL'} ;")
    lines += ["END PINS", "SPECIALNETS 2 ;", "- VDD + USE POWER ;", "- VSS + USE GROUND ;", "END SPECIALNETS",
              f"NETS {len(nets)} ;"]
    lines += [f"- {net} {' '.join(members)} ;" for net, members in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    (folder / f"{name}.def").write_text("\n".join(lines) + "\n")


# a block in which every cell but one spare buffer has a name that some step of the flow gives
def origins(folder):
    cells = [("_12_", "AND2x2_ASAP7_75t_R"), ("u_core.state$_DFF_P_", "SDFHx1_ASAP7_75t_R"),
             ("u_cg.u_icg", "ICGx2_ASAP7_75t_R"), ("_13_", "TIEHIx1_ASAP7_75t_R"),
             ("clkbuf_0_clk", "BUFx2_ASAP7_75t_R"), ("sram_clock_u_ram", "BUFx2_ASAP7_75t_R"),
             ("input1", "BUFx2_ASAP7_75t_R"), ("load_slew1", "BUFx2_ASAP7_75t_R"),
             ("rebuffer1", "INVx2_ASAP7_75t_R"), ("hold1", "BUFx2_ASAP7_75t_R"),
             ("spare_buffer", "BUFx2_ASAP7_75t_R"), ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_R"),
             ("FILLER_0_2", "DECAPx1_ASAP7_75t_R"), ("FILLER_0_3", "FILLERxp5_ASAP7_75t_R")]
    (folder / "unknown_origin.def").write_text(placed_def("unknown_origin", [(inst, master, {}) for inst, master in cells], {}, {}))


parser = argparse.ArgumentParser(description="writes the bad inputs of the project's checks")
parser.add_argument("folder")
arguments = parser.parse_args()
target = Path(arguments.folder).resolve()
target.mkdir(parents=True, exist_ok=True)
layout(target)
slow_clock_pin(target)
netlist(target)
power(target)
views(target)
steppings(target)
for case, lengths in (("long_chain", LONG_CHAIN), ("uneven_chains", UNEVEN_CHAINS)):
    chain_netlist(target, case, lengths)
    chain_layout(target, case, lengths)
# balanced chains beside two clock gates that clock no chain: one takes test_mode through a
# buffer, the other has its test enable tied low, against the rule that test_mode opens every gate
chain_netlist(target, "gate_without_test_mode", [2] * 17, [
    "  wire test_buffered, spare_clock, stuck_clock;",
    "  BUFx2_ASAP7_75t_R test_buffer (.A(test_mode), .Y(test_buffered));",
    "  ICGx2_ASAP7_75t_R good_gate (.CLK(clk), .ENA(low), .SE(test_buffered), .GCLK(spare_clock));",
    "  ICGx2_ASAP7_75t_R stuck_gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(stuck_clock));"])
origins(target)
