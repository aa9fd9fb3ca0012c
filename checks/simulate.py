"""Simulator runs of the checks"""

import json
import os
import re
import shlex
import subprocess
from pathlib import Path

import layout

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MEMORY_MODELS = sorted(Path("tb/models").glob("*.sv"))
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)


def netlists(names):
    """Netlist paths, with @LEVEL standing for the netlist of the level's latest layout."""
    return [str(layout.sources(name[1:], "SS")[0]) if name.startswith("@") else name for name in names]


def rtl_files(level):
    return json.loads(Path(f"designs/{level}.json").read_text())["files"]


def kit_cell_models(folder):
    """The kit's RVT cell models, and copies renamed for LVT and SLVT, which the kit lacks."""
    kit = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit:
        raise FileNotFoundError(f"no cell models in {KIT_MODELS}")
    folder.mkdir(parents=True, exist_ok=True)
    files = list(kit)
    for vt in ("L", "SL"):
        copy = folder / f"asap7sc7p5t_{vt}VT_cells.v"
        text = "\n".join(PRIMITIVE.sub("", path.read_text()) for path in kit)
        copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
        files.append(copy)
    return files


def write_list(path, files):
    missing = [str(f) for f in files if not Path(f).exists()]
    if missing:
        raise FileNotFoundError(", ".join(missing))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{f}\n" for f in files))
    return path


def run(check, file_list, top, log, prefix):
    """Run the simulator command of CHECK_SIM on a file list, echoing the bench's own lines.

    Returns the exit code and the text of the log."""
    template = os.environ.get("CHECK_SIM")
    if not template:
        raise RuntimeError("CHECK_SIM is not set (tools/checks.mk gives the simulator command)")
    command = template.format(list=file_list, top=top)
    check.progress(f"simulating {top} from {file_list}")
    with open(log, "w") as out:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            out.write(line)
            if line.startswith(prefix):
                print(line.rstrip(), flush=True)
        code = process.wait()
    return code, Path(log).read_text()
