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


# The simulator does not follow escaped identifiers in hierarchical paths,
# so the netlist is simulated from a copy in which every escaped name is
# replaced by a plain one (u_pixel.u_shadow.x[3] becomes u_pixel_u_shadow_x_3_).
def plain_names(text):
    names = {}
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


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def rtl_view(arguments):
    text = arguments.reference.read_text()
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
    return force, hold, release, watched, len(flops)


def netlist_view(arguments):
    text = plain_names(arguments.netlist.read_text())
    arguments.simulated.parent.mkdir(parents=True, exist_ok=True)
    arguments.simulated.write_text(text)
    output_ports = set()
    for direction, _, names in PORT.findall(text):
        if direction == "output":
            output_ports.update(name.strip() for name in names.split(",") if name.strip())
    if not output_ports:
        sys.exit("power_domain: no output ports found")

    drivers = {}
    readers = {}
    cells = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master == "module":
            continue
        pixel = name.startswith("u_pixel_")
        cells.append((master, name, pixel))
        for pin, net in PIN.findall(body.strip()):
            for bit in split_bits(net):
                if not bit or bit.startswith(("1'b", "0'b")) or "'" in bit:
                    continue
                if pin in OUTPUT_PINS:
                    drivers[bit] = pixel
                else:
                    readers.setdefault(bit, set()).add(pixel)

    # Nets from a pixel cell to an always-on cell or a block output
    pixel_outputs = sorted(
        net for net, pixel in drivers.items()
        if pixel and (False in readers.get(net, set()) or net.split("[")[0] in output_ports)
    )
    if not pixel_outputs:
        sys.exit("power_domain: no outputs of u_pixel found")

    force, hold, release = [], [], []
    flops = 0
    for master, name, pixel in cells:
        if not pixel:
            continue
        if re.match(r"(SDFH|DFFHQN|DFFASRHQN)x\d", master):
            force.append(f"    force dut.{name}.state = 'x;")
            release.append(f"    release dut.{name}.state;")
            flops += 1
        elif master.startswith("ICG"):
            force.append(f"    force dut.{name}.enable_latched = 'x;")
            release.append(f"    release dut.{name}.enable_latched;")
        elif master.startswith("fakeram"):
            force.append(f"    force dut.{name}.rd_out = 'x;")
            hold.append(f"    for (int word = 0; word < {MEMORY_WORDS}; word++) dut.{name}.storage[word] = 'x;")
            release.append(f"    release dut.{name}.rd_out;")
    for net in pixel_outputs:
        force.append(f"    force dut.{net} = 'x;")
        release.append(f"    release dut.{net};")

    # Nets driven or read by always-on cells, but for the pixel outputs
    always_on = set()
    for net, pixel in drivers.items():
        if not pixel:
            always_on.add(net)
    for net, pixels in readers.items():
        if False in pixels and drivers.get(net) is not True:
            always_on.add(net)
    watched = [f"dut.{net}" for net in sorted(always_on)]
    return force, hold, release, watched, flops


def main():
    parser = argparse.ArgumentParser()
    view = parser.add_mutually_exclusive_group(required=True)
    view.add_argument("--reference", type=Path, help="equivalence reference of the RTL")
    view.add_argument("--netlist", type=Path, help="flat netlist")
    parser.add_argument("--simulated", type=Path, help="netlist copy with plain names")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()
    if arguments.netlist and not arguments.simulated:
        parser.error("--netlist needs --simulated")

    if arguments.reference:
        force, hold, release, watched, flops = rtl_view(arguments)
    else:
        force, hold, release, watched, flops = netlist_view(arguments)

    lines = [f"localparam int PIXEL_REGISTERS = {flops};", f"localparam int WATCHED = {len(watched)};", ""]
    lines += ["task automatic rail_off_force();"] + force + ["endtask", ""]
    lines += ["task automatic rail_off_hold();"] + hold + ["endtask", ""]
    lines += ["task automatic rail_off_release();"] + release + ["endtask", ""]
    lines += ["function automatic int always_on_unknown(output string first);",
              "    int count = 0;",
              "    first = \"\";"]
    for signal in watched:
        lines.append(f"    if ($isunknown({signal})) begin count++; if (first == \"\") first = \"{signal}\"; end")
    lines += ["    return count;", "endfunction", ""]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"power_domain: {flops} pixel registers, {len(force)} forces, {len(watched)} always-on signals watched")


if __name__ == "__main__":
    main()
