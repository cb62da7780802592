"""Netlist testbench runs: cell models, file list and the simulator, shared by the sign-off scripts."""

import os
import re
import shlex
import signal
import subprocess
import time
from pathlib import Path

import cell_models
import netlist


class BenchError(Exception):
    pass


def platform():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise BenchError("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    return Path(home) / "platforms" / "asap7"


def simulator():
    command = os.environ.get("SIM")
    if not command:
        raise BenchError("SIM is not set: it names the simulator hook (see tools/tools.mk)")
    return shlex.split(command)


def model_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", Path(path).read_text(), re.M))
    return names


def load(top, netlists):
    for path in netlists:
        if not Path(path).is_file():
            raise BenchError(f"no netlist {path}")
    cells = cell_models.read_kit(platform())
    modules = netlist.read_netlists(netlists)
    if top not in modules:
        raise BenchError(f"no module {top} in {' '.join(map(str, netlists))}")
    return cells, modules


def kit_models(names, empty, path):
    """Copy the kit's cell models, which carry RVT names only, with the names of the other
    thresholds added; return the names of NAMES left without a model."""
    sources = sorted((platform() / "verilog" / "stdcell").glob("asap7sc7p5t_*.v"))
    if not sources:
        raise BenchError("no cell models in the kit")
    text = [f"// Run-time copy of the kit's cell models, other thresholds added by {Path(__file__).name}"]
    for suffix in ("R", "L", "SL"):
        for source in sources:
            body = source.read_text()
            if suffix != "R":
                body = re.sub(r"^primitive\b.*?^endprimitive\b", "", body, flags=re.S | re.M)
                body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", body)
            text.append(body)
    text += [f"module {name};\nendmodule\n" for name in sorted(empty)]
    text = "\n".join(text)
    Path(path).write_text(text)
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return sorted(set(names) - defined)


def prepare(out, top, cells, modules, netlists, models, benches, source="kit"):
    """Write the cell models and the file list into OUT; return the list's path. SOURCE is
    'kit' for the kit's own models or 'liberty' for models written from the Liberty functions."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for path in list(models) + list(benches):
        if not Path(path).is_file():
            raise BenchError(f"no file {path}")
    modelled = model_names(models)
    used = netlist.cells_used(modules, top)
    wanted = {name for name, _ in used if name not in modelled}
    empty = {name for name, connected in used if not connected and name not in cells and name not in modelled}
    if source == "kit":
        missing = kit_models(wanted - empty, empty, out / "cells.v")
    else:
        missing = cell_models.write_models(cells, wanted - empty, empty, out / "cells.v")
    if missing:
        raise BenchError("no model for cells " + " ".join(sorted(missing)))
    files = [out / "cells.v"] + [Path(path) for path in models] + [Path(path) for path in netlists]
    files += [Path(path) for path in benches]
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files))
    return file_list


def simulate(file_list, bench_top, log, plusargs, timeout):
    """Run the bench; return the exit status, the log's lines and the seconds taken."""
    command = simulator() + [str(file_list), bench_top, str(log)] + plusargs
    Path(log).unlink(missing_ok=True)
    start = time.time()
    try:
        process = subprocess.Popen(command, start_new_session=True)
    except OSError as error:
        raise BenchError(f"the simulator did not start: {error}")
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise BenchError(f"the simulation ran past {timeout} s")
    lines = Path(log).read_text(errors="replace").splitlines() if Path(log).is_file() else []
    return status, lines, time.time() - start
