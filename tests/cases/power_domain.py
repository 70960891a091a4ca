# ----------------------------------------------------------------------------
# power_domain.py
# Rail-off forces and always-on watch list
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MEMORIES = 10
GATES = ["line_buffer", "vertical", "horizontal", "demosaic", "shadow"]
MEMORY_WORDS = 2048
PIXEL_GROUP = "PD_PIX"

# Ports of the pixel domain driven from inside it
PIXEL_OUTPUTS = ["pixel_valid", "pixel_sof", "pixel_eol", "pixel_data", "busy", "events", "scan_out"]

# Always-on ports of the register bank and the output stage
REGISTER_INPUTS = [
    "clock", "reset", "axi_awvalid", "axi_awaddr", "axi_wvalid", "axi_wdata", "axi_wstrb",
    "axi_bready", "axi_arvalid", "axi_araddr", "axi_rready", "event_sof_early",
    "event_line_length", "event_line_period", "event_stray", "event_config",
    "event_frame_start", "busy", "isolated", "scan_in",
]
OUTPUT_STAGE_PORTS = [
    "clock", "reset", "pwr_iso_en", "pwr_pix_rst_n", "scan_en", "scan_in",
    "pix_out_valid", "pix_out_sof", "pix_out_eol", "pix_out_data", "pwr_pix_busy",
    "events", "busy", "isolated", "pixel_reset", "scan_out_pixel", "scan_out",
]

OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w\s,]+);", re.M)
ESCAPED = re.compile(r"\\(\S+)\s")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(INV|BUF|HB|CKINV)")
SCAN_INPUT = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", re.M)
SCAN_CLAMPED = re.compile(r"^\s*output\s+wire\s*\[(\d+):0\]\s*scan_out_pixel\s*,", re.M)
NON_INVERTING = re.compile(r"^(BUF|HB)")


# The simulator does not follow escaped identifiers in hierarchical paths,
# so the netlist is simulated from a copy in which every escaped name is
# replaced by a plain one (u_pixel.u_shadow.x[3] becomes u_pixel_u_shadow_x_3_).
def plain_names(text, names):
    taken = set(re.findall(r"\b[A-Za-z_]\w*\b", ESCAPED.sub(" ", text)))

    def plain(match):
        escaped = match.group(1)
        if escaped not in names:
            candidate = re.sub(r"\W", "_", escaped)
            while candidate in taken:
                candidate += "_"
            taken.add(candidate)
            names[escaped] = candidate
        return names[escaped] + " "

    return ESCAPED.sub(plain, text)


def scan_chains(text, source):
    match = SCAN_INPUT.search(text)
    if not match:
        sys.exit(f"power_domain: no scan_in port in {source}")
    return int(match.group(1)) + 1


# Domain of every placed instance, from the groups of the DEF
def def_groups(path):
    text = path.read_text()
    start = text.find("\nGROUPS ")
    end = text.find("\nEND GROUPS", start)
    if start < 0 or end < 0:
        sys.exit(f"power_domain: no GROUPS section in {path}")
    members = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", text[start:end], re.M | re.S):
        for instance in body.split("+")[0].split():
            members[re.sub(r"\\(.)", r"\1", instance)] = name
    if PIXEL_GROUP not in members.values():
        sys.exit(f"power_domain: no group {PIXEL_GROUP} in {path}")
    return members


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def rtl_view(arguments):
    text = arguments.reference.read_text()
    if not arguments.output_stage:
        sys.exit("power_domain: --reference needs --output-stage")
    clamped = SCAN_CLAMPED.search(arguments.output_stage.read_text())
    if not clamped:
        sys.exit(f"power_domain: no scan_out_pixel output in {arguments.output_stage}")
    flops = set(re.findall(r"\.Q\((\\u_pixel\.\S+) \)", text))
    if not flops:
        sys.exit(f"power_domain: no pixel flops in {arguments.reference}")

    force, hold, release = [], [], []
    for flop in sorted(flops):
        path = "dut." + flop[1:]
        # Elements of a register array cannot be forced, so they are written
        # unknown on every clock instead.
        if re.search(r"\]$", path.rsplit(".", 1)[1]):
            hold.append(f"    {path} = 'x;")
        else:
            force.append(f"    force {path} = 'x;")
            release.append(f"    release {path};")
    for gate in GATES:
        path = f"dut.u_pixel.u_gate_{gate}.u_cell.enable_latched"
        force.append(f"    force {path} = 'x;")
        release.append(f"    release {path};")
    for memory in range(MEMORIES):
        path = f"dut.u_pixel.u_line_buffer.u_memory[{memory}].u_macro"
        force.append(f"    force {path}.rd_out = 'x;")
        hold.append(f"    for (int word = 0; word < {MEMORY_WORDS}; word++) {path}.storage[word] = 'x;")
        release.append(f"    release {path}.rd_out;")
    for port in PIXEL_OUTPUTS:
        force.append(f"    force dut.u_pixel.{port} = 'x;")
        release.append(f"    release dut.u_pixel.{port};")

    watched = [f"dut.u_registers.{port}" for port in REGISTER_INPUTS]
    watched += [f"dut.u_output.{port}" for port in OUTPUT_STAGE_PORTS]
    counts = {"registers": len(flops), "gates": len(GATES), "memories": MEMORIES, "outputs": len(PIXEL_OUTPUTS),
              "behind": 0, "chains": scan_chains(text, arguments.reference)}
    pixel_chains = list(range(int(clamped.group(1)) + 1))
    scan = {"chains": pixel_chains, "force": ["    force dut.u_pixel.scan_out = '1;"],
            "release": ["    release dut.u_pixel.scan_out;"]}
    return force, hold, release, watched, counts, scan


def netlist_view(arguments):
    original = arguments.netlist.read_text()
    escaped = {}
    text = plain_names(original, escaped)
    arguments.simulated.parent.mkdir(parents=True, exist_ok=True)
    arguments.simulated.write_text(text)
    output_ports = set()
    for direction, _, names in PORT.findall(text):
        if direction == "output":
            output_ports.update(name.strip() for name in names.split(",") if name.strip())
    if not output_ports:
        sys.exit("power_domain: no output ports found")

    # Cells that the flow added carry no domain in their name, so a routed
    # netlist takes the domain of every cell from the groups of its DEF.
    if arguments.layout:
        groups = def_groups(arguments.layout)
        original_name = {plain: name for name, plain in escaped.items()}
        outside = []

        def in_pixel_domain(name):
            group = groups.get(original_name.get(name, name))
            if group is None:
                outside.append(name)
            return group == PIXEL_GROUP
    else:
        def in_pixel_domain(name):
            return name.startswith("u_pixel_")

    drivers = {}
    readers = {}
    cells = []
    buffers = {}
    driving_cell = {}
    inputs = {}
    reads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master == "module" or PHYSICAL.match(master):
            continue
        pixel = in_pixel_domain(name)
        cells.append((master, name, pixel))
        pins = PIN.findall(body.strip())
        if not pixel and BUFFER.match(master):
            connected = dict(pins)
            buffers.setdefault(connected.get("A"), []).append(connected.get("Y"))
        for pin, net in pins:
            for bit in split_bits(net):
                if not bit or bit.startswith(("1'b", "0'b")) or "'" in bit:
                    continue
                if pin in OUTPUT_PINS:
                    drivers[bit] = pixel
                    driving_cell[bit] = (master, name)
                else:
                    readers.setdefault(bit, set()).add(pixel)
                    inputs.setdefault(name, []).append(bit)
                    reads[bit] = reads.get(bit, 0) + 1
    if arguments.layout and outside:
        sys.exit(f"power_domain: {len(outside)} cells in no group of {arguments.layout}, first {outside[0]}")

    # Nets from a pixel cell to an always-on cell or a block output
    pixel_outputs = sorted(
        net for net, pixel in drivers.items()
        if pixel and (False in readers.get(net, set()) or net.split("[")[0] in output_ports)
    )
    if not pixel_outputs:
        sys.exit("power_domain: no outputs of the pixel domain found")

    force, hold, release = [], [], []
    counts = {"registers": 0, "gates": 0, "memories": 0, "outputs": len(pixel_outputs),
              "chains": scan_chains(text, arguments.netlist)}
    for master, name, pixel in cells:
        if not pixel:
            continue
        if re.match(r"(SDFH|DFFHQN|DFFASRHQN)x\d", master):
            force.append(f"    force dut.{name}.state = 'x;")
            release.append(f"    release dut.{name}.state;")
            counts["registers"] += 1
        elif master.startswith("ICG"):
            force.append(f"    force dut.{name}.enable_latched = 'x;")
            release.append(f"    release dut.{name}.enable_latched;")
            counts["gates"] += 1
        elif master.startswith("fakeram"):
            force.append(f"    force dut.{name}.rd_out = 'x;")
            hold.append(f"    for (int word = 0; word < {MEMORY_WORDS}; word++) dut.{name}.storage[word] = 'x;")
            release.append(f"    release dut.{name}.rd_out;")
            counts["memories"] += 1
    for net in pixel_outputs:
        force.append(f"    force dut.{net} = 'x;")
        release.append(f"    release dut.{net};")

    # Flat synthesis may invert a pixel output in the always-on domain and
    # clamp it in the gate after (an OR in place of the AND), so always-on
    # buffers and inverters straight behind a pixel output count as part of
    # it. An unknown that passes the clamp still shows at the gate's output.
    behind = set()
    nets = list(pixel_outputs)
    while nets:
        for output in buffers.get(nets.pop(), []):
            if output and output not in behind:
                behind.add(output)
                nets.append(output)
    counts["behind"] = len(behind)

    # Nets driven or read by always-on cells, but for the pixel outputs
    always_on = set()
    for net, pixel in drivers.items():
        if not pixel:
            always_on.add(net)
    for net, pixels in readers.items():
        if False in pixels and drivers.get(net) is not True:
            always_on.add(net)
    watched = [f"dut.{net}" for net in sorted(always_on - behind)]

    scan = pixel_scan_nets(counts["chains"], drivers, driving_cell, inputs, reads)
    return force, hold, release, watched, counts, scan


# Each pixel chain leaves through an always-on AND clamp and buffers to its
# scan_out port. The pixel net into the clamp is forced, never the chain's
# last flop, so that the pixel logic does not see the forced value.
def pixel_scan_nets(chains, drivers, driving_cell, inputs, reads):
    pixel_chains, force, release = [], [], []
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        while net in driving_cell and NON_INVERTING.match(driving_cell[net][0]) and not drivers[net]:
            net = inputs[driving_cell[net][1]][0]
        if net not in driving_cell:
            continue
        if drivers[net]:
            sys.exit(f"power_domain: scan_out[{chain}] is driven from the pixel domain without a clamp")
        master, name = driving_cell[net]
        pixel_nets = [bit for bit in inputs.get(name, []) if drivers.get(bit)]
        if not pixel_nets:
            continue
        if not master.startswith("AND") or len(pixel_nets) != 1:
            sys.exit(f"power_domain: scan_out[{chain}] leaves through {master} {name}, not one AND clamp")
        if reads[pixel_nets[0]] != 1:
            sys.exit(f"power_domain: the pixel net {pixel_nets[0]} of scan_out[{chain}] has other readers")
        pixel_chains.append(chain)
        force.append(f"    force dut.{pixel_nets[0]} = 1'b1;")
        release.append(f"    release dut.{pixel_nets[0]};")
    return {"chains": pixel_chains, "force": force, "release": release}


def main():
    parser = argparse.ArgumentParser()
    view = parser.add_mutually_exclusive_group(required=True)
    view.add_argument("--reference", type=Path, help="equivalence reference of the RTL")
    view.add_argument("--netlist", type=Path, help="flat netlist")
    parser.add_argument("--simulated", type=Path, help="netlist copy with plain names")
    parser.add_argument("--def", dest="layout", type=Path, help="DEF whose groups give each cell's domain")
    parser.add_argument("--output-stage", type=Path, help="RTL output stage, for its pixel scan clamps")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()
    if arguments.netlist and not arguments.simulated:
        parser.error("--netlist needs --simulated")
    if arguments.layout and not arguments.netlist:
        parser.error("--def needs --netlist")

    if arguments.reference:
        force, hold, release, watched, counts, scan = rtl_view(arguments)
    else:
        force, hold, release, watched, counts, scan = netlist_view(arguments)
    if not scan["chains"]:
        sys.exit("power_domain: no scan_out port leaves through a pixel clamp")
    mask = sum(1 << chain for chain in scan["chains"])

    lines = [f"localparam int SCAN_CHAINS     = {counts['chains']};",
             f"localparam int PIXEL_CHAINS    = {len(scan['chains'])};",
             f"localparam logic [SCAN_CHAINS-1:0] PIXEL_SCAN_OUTPUTS = {counts['chains']}'h{mask:x};",
             f"localparam int PIXEL_REGISTERS = {counts['registers']};",
             f"localparam int PIXEL_GATES     = {counts['gates']};",
             f"localparam int PIXEL_MEMORIES  = {counts['memories']};",
             f"localparam int PIXEL_OUTPUTS   = {counts['outputs']};",
             f"localparam int WATCHED         = {len(watched)};", ""]
    lines += ["task automatic rail_off_force();"] + force + ["endtask", ""]
    lines += ["task automatic rail_off_hold();"] + hold + ["endtask", ""]
    lines += ["task automatic rail_off_release();"] + release + ["endtask", ""]
    lines += ["task automatic pixel_scan_force();"] + scan["force"] + ["endtask", ""]
    lines += ["task automatic pixel_scan_release();"] + scan["release"] + ["endtask", ""]
    lines += ["function automatic int always_on_unknown(output string first);",
              "    int count = 0;",
              "    first = \"\";"]
    for signal in watched:
        lines.append(f"    if ($isunknown({signal})) begin count++; if (first == \"\") first = \"{signal}\"; end")
    lines += ["    return count;", "endfunction", ""]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"power_domain: {len(scan['chains'])} pixel scan outputs, {counts['outputs']} pixel outputs, "
          f"{counts['registers']} registers, {counts['gates']} clock gates and {counts['memories']} memories forced, "
          f"{len(watched)} always-on signals watched, {counts['behind']} always-on buffer outputs behind pixel outputs left out")


if __name__ == "__main__":
    main()
