"""Run one testbench in the simulator from a file list, and read its summary line."""

import os
import re
import shlex
import signal
import subprocess
from pathlib import Path


class SimulationError(Exception):
    pass


def write_file_list(work, sources, libraries=(), include_dirs=()):
    lines = [f"+incdir+{Path(folder).resolve()}" for folder in include_dirs]
    lines += [f"-v {Path(library).resolve()}" for library in libraries]
    lines += [str(Path(source).resolve()) for source in sources]
    path = Path(work) / "files.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(simulator, file_list, work, timeout, summary):
    """Return the output and the match of the summary pattern; raise if the run did not end with both."""
    command = shlex.split(simulator) + ["-f", str(file_list)]
    log = Path(work) / "sim.log"
    try:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                   start_new_session=True)
    except OSError as error:
        raise SimulationError(f"the simulator did not start ({error})")
    # on a time-out the whole process group goes, since the simulator may have started a compiler
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise SimulationError(f"the simulation ran past {timeout} s")
    log.write_text(stdout + stderr)
    found = re.search(summary, stdout, re.M)
    if process.returncode != 0 or not found:
        tail = "\n".join((stdout + stderr).splitlines()[-10:])
        raise SimulationError(f"the simulation ended with code {process.returncode} and no summary, see {log}\n{tail}")
    return stdout, found
