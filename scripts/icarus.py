# Icarus runs of the project's checks

import os
import re
import shutil
import subprocess
import sys
import threading
import time


class CheckFailed(Exception):
    pass


def require_tools():
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckFailed(f"{tool} is not installed")


# The kit's model ORs a write into the old word; a macro writes the word
OR_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
PLAIN_WRITE = "mem[addr_in] <= wd_in;"


# Copy a memory model of the kit without its specify block, and with plain writes
# Icarus does not parse the block's edge-sensitive full path (posedge clk *> rd_out), and it holds no delay.
def memory_copy(source, work):
    with open(source) as model:
        text = model.read()
    if text.count(OR_WRITE) != 1:
        raise CheckFailed(f"the write of {source} is not the one line '{OR_WRITE}'")
    text = text.replace(OR_WRITE, PLAIN_WRITE)
    target = os.path.join(work, os.path.basename(source))
    with open(target, "w") as copy:
        copy.write(re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S))
    return target


# Compile a bench; any line with "error" stops the check
def compile_bench(command, timeout):
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
    if compiled.returncode != 0 or errors:
        print(compiled.stderr[-4000:])
        raise CheckFailed(f"iverilog stopped: {errors[0] if errors else 'exit ' + str(compiled.returncode)}")


# Run a compiled bench under a time limit
# Its log goes to log_path. The bench's own lines and its verdict are echoed with the check's prefix; only a last
# verdict of BENCH PASS passes.
def simulate(prefix, bench, image, plusargs, log_path, timeout):
    print(f"{prefix}: simulating, log in {log_path}", flush=True)
    start = time.time()
    verdict = ""
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", image, *plusargs], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith(("BENCH", bench)):
                print(f"{prefix}: {line.rstrip()}", flush=True)
            if line.startswith("BENCH"):
                verdict = line.strip()
        process.wait()
        watchdog.cancel()
    print(f"{prefix}: simulation took {time.time() - start:.0f} s")
    if time.time() - start >= timeout:
        raise CheckFailed(f"the simulation ran past {timeout} s")
    if process.returncode != 0:
        raise CheckFailed(f"vvp exited with {process.returncode}")
    if verdict != "BENCH PASS":
        raise CheckFailed(verdict.replace("BENCH FAIL", "").strip(" :") or "the bench printed no verdict")


# Run a check and print its verdict; a crash fails it
def verdict(name, check):
    try:
        result = check()
    except CheckFailed as failure:
        print(f"FAIL {name}: {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {name}: the check crashed: {type(error).__name__}: {error}")
        sys.exit(1)
    return result
