import glob
import os
import subprocess

VERILATOR_FLAGS = ["--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
                   "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
                   "-CFLAGS", "-O1"]


def rtl_files(root, folders):
    files = []
    for folder in folders:
        files += sorted(glob.glob(os.path.join(root, folder, "*.v")))
    return files


def build(top, files, out_dir, threads=4, extra=()):
    os.makedirs(out_dir, exist_ok=True)
    command = ["verilator"] + VERILATOR_FLAGS + list(extra) + ["-j", str(threads), "--top-module", top,
               "--Mdir", os.path.join(out_dir, "obj"), "-o", top] + files
    log = os.path.join(out_dir, "build.log")
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        raise RuntimeError(f"simulation build failed, see {log}")
    return os.path.join(out_dir, "obj", top)


def run(binary, plusargs, log, cwd):
    with open(log, "w") as handle:
        status = subprocess.call([binary, "+verilator+seed+1"] + plusargs, stdout=handle,
                                 stderr=subprocess.STDOUT, cwd=cwd)
    with open(log) as handle:
        return status, handle.read()
