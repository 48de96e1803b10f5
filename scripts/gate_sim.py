# Gate-level simulation helpers
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
VT_SUFFIXES = ["_R", "_L", "_SL"]
EMPTY_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
FLOP_DELAY_NS = "0.01"
MACRO_DIR = os.path.join(ROOT, "rtl/macros")
MACROS = {name[:-3] for name in os.listdir(MACRO_DIR) if name.endswith(".sv")}


def log(tag, message):
    print(f"{tag}: {message}", flush=True)


def default_netlist(build):
    for stage in ("final/final.v", "route/route.v", "place/place.v"):
        path = os.path.join(build, stage)
        if os.path.exists(path):
            return path
    return os.path.join(build, "place/place.v")


def macro_models():
    return sorted(os.path.join(MACRO_DIR, name + ".sv") for name in MACROS)


def cell_types(netlist_text):
    return set(re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", netlist_text, re.M))


# Write the needed cells of every threshold flavour from the kit's RVT models
def write_cell_models(path, needed, flop_delay=True):
    primitives = {}
    modules = {}
    for name in CELL_FILES:
        with open(os.path.join(CELL_DIR, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))

    # Timed runs keep the SDF's picoseconds, which a 10 ps precision would round away.
    precision = "10ps" if flop_delay else "1ps"
    lines = ["// Cell models for gate-level simulation, written by scripts/gate_sim.py", f"`timescale 1ns/{precision}"]
    lines.extend(primitives.values())
    written = set()
    for base, body in modules.items():
        # Delay flop outputs by 10 ps, so that clock buffers settling in delta
        # cycles cannot race the data of the next stage.
        if flop_delay and re.match(r"S?DF", base):
            body, count = re.subn(r"^(\s*)buf \((QN?),", rf"\1buf #({FLOP_DELAY_NS}) (\2,", body, flags=re.M)
            if count != 1:
                raise ValueError(f"the kit model of {base} has {count} output buffers, not one")
        for suffix in VT_SUFFIXES:
            if base + suffix in needed:
                lines.append("`celldefine")
                lines.append(re.sub(rf"^module\s+{base}_R\b", f"module {base}{suffix}", body, flags=re.M))
                lines.append("`endcelldefine")
                written.add(base + suffix)
    for name in sorted(needed - written):
        if EMPTY_CELLS.match(name):
            lines.append(f"module {name};\nendmodule")
            written.add(name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return needed - written


# Read the instances of the top (name to cell and pin nets) and its assigns
def read_netlist(path, top="nakuru_hcs"):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[text.find(";", start.end()) + 1:end]

    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|supply[01])\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+|[\w\[\]:]+)\s*=\s*(\\\S+|[\w\[\]:']+)\s*$", statement)
            if not match:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            assigns[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return text, instances, assigns


# Read (index, domain, flops) of every chain in the flow's chain file
def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 4:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
                chains.append([int(fields[1]), fields[2], int(fields[3]), []])
            elif line.startswith("  ") and chains:
                chains[-1][3].append(line.strip().replace("\\", ""))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    for index, domain, length, flops in chains:
        if length != len(flops):
            raise ValueError(f"{path}: chain {index} says {length} flops and lists {len(flops)}")
    return [(index, domain, flops) for index, domain, length, flops in chains]


# Run one simulation step of tests/sim.mk and return its exit code
def simulate(step, folder, top, files, plusargs=(), settings=()):
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = ["make", "-s", "-C", ROOT, "-f", "tests/sim.mk", step,
               f"SIM_DIR={folder}", f"SIM_TOP={top}", "SIM_ARGS=" + " ".join(plusargs)] + list(settings)
    return subprocess.run(command).returncode
