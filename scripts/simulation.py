import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_SIMULATOR = os.path.join(ROOT, "tools", "simulate.sh")


def kit_models():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    memories = os.path.join(kit, "sg13g2_sram", "verilog")
    return [
        os.path.join(cells, "sg13g2_udp.v"),
        os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(memories, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
        os.path.join(memories, "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
        os.path.join(memories, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        os.path.join(memories, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    ]


def missing(paths):
    return [path for path in paths if not os.path.isfile(path)]


def run(simulator, files, top, plusargs, folder, name, timeout_s):
    """Run one simulation and return (exit code, log text, seconds); a time-out gives code None."""
    os.makedirs(folder, exist_ok=True)
    filelist = os.path.abspath(os.path.join(folder, f"{name}.f"))
    with open(filelist, "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in files))
    log = os.path.abspath(os.path.join(folder, f"{name}.log"))
    command = simulator.split()
    if os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command + [filelist, top] + plusargs, cwd=folder,
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=timeout_s).returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            handle.write(f"cannot start {command[0]}: {error}\n")
            code = 127
    seconds = time.monotonic() - start
    with open(log, errors="replace") as handle:
        return code, handle.read(), seconds


def report(failures, summary):
    for line in summary:
        print(line)
    for line in failures:
        print("FAIL  " + line)
    print(f"{len(failures)} failures" if failures else "passed")
    sys.stdout.flush()
    return 1 if failures else 0
