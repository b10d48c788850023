# ============================================================================
# parked_probe.py: settled rate of one parked stream's 64-byte reads at a
# byte offset of 16
# ============================================================================

# The bench's parked run measures one window of 1,000 cycles, 2,500 cycles
# after the first offer. This probe writes a copy of the bench into the
# given folder with that window widened to 6,000 cycles and cut into
# 1,000-cycle windows, for the 64-byte reads at offset 16 with E = 255
# alone, builds it at 8 and at 32 streams and prints each window's rate.
# It is a measurement, not a check: the copy's own bound is the bench's, and
# its pass or fail is printed as it comes. The copy is never committed.
#
#   python3 scripts/parked_probe.py BUILD_FOLDER [THREADS]

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# The bench's own edits: each must match exactly once
EDITS = [
    ("localparam int PARKED_WINDOW    = 1000;",
     "localparam int PARKED_WINDOW    = 6000;"),
    ("""    for (int e = 0; e < 2; e++) begin
      write_stream(PARKED_STREAM, 2, limits[e]);
      settle_registers();
      for (int p = 0; p < 3; p++)""",
     """    for (int e = 0; e < 1; e++) begin
      write_stream(PARKED_STREAM, 2, limits[e]);
      settle_registers();
      for (int p = 2; p < 3; p++)"""),
    ("""    for (int stream = 0; stream < 8; stream++) begin
      if (stream == PARKED_STREAM)""",
     """    for (int stream = 0; stream < 0; stream++) begin
      if (stream == PARKED_STREAM)"""),
    ("""    rate = beat_rate(window_start, window_end);
    $display("INFO parked %s""",
     """    rate = beat_rate(window_start, window_end);
    for (int w = 0; w < width / 1000; w++)
      $display("INFO probe window %0d: cycles %0d to %0d rate %0.3f", w,
               window_start + 1000 * w, window_start + 1000 * (w + 1),
               beat_rate(window_start + 1000 * w, window_start + 1000 * (w + 1)));
    $display("INFO parked %s"""),
]

FILES = """models/ICGx1_ASAP7_75t_R.v models/fakeram7_64x256.sv models/fakeregfile_128x64.sv
rtl/rsc_pkg.sv rtl/common/clock_gate.sv rtl/common/synchronizer.sv
rtl/common/reset_synchronizer.sv rtl/common/sram_64x256.sv rtl/common/regfile_128x64.sv
rtl/top/reset_control.sv rtl/top/register_port.sv rtl/top/request_table.sv
rtl/top/credit_pool.sv rtl/top/request_splitter.sv rtl/top/order_scoreboard.sv
rtl/top/completion_combiner.sv rtl/top/rsc_top.sv""".split()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: parked_probe.py BUILD_FOLDER [THREADS]")
    folder = os.path.abspath(sys.argv[1])
    threads = sys.argv[2] if len(sys.argv) > 2 else "4"
    os.makedirs(folder, exist_ok=True)
    text = open(os.path.join(ROOT, "tb/rsc_tb.sv")).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"parked_probe: the bench no longer holds the text to edit: {old.splitlines()[0]!r}")
        text = text.replace(old, new)
    bench = os.path.join(folder, "rsc_tb.sv")
    open(bench, "w").write(text)

    slice_files = sorted(os.path.join("rtl/slice", name) for name in os.listdir(os.path.join(ROOT, "rtl/slice"))
                         if name.endswith(".sv"))
    tb_files = ["tb/bench_pkg.sv", "tb/csr_driver.sv", "tb/fabric_model.sv", "tb/request_driver.sv",
                "tb/rsc_ref_model.sv"]
    status = 0
    for streams in (8, 32):
        extra = ["tb/bench_streams_32.sv"] if streams == 32 else []
        obj = os.path.join(folder, f"obj{streams}")
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-DFUNCTIONAL", "-DUNIT_DELAY=", "-Itb", "-Irtl", "--Mdir", obj, "--top-module", "rsc_tb",
                   "-o", "bench", "-j", threads] + FILES + slice_files + tb_files + extra + [bench]
        with open(os.path.join(folder, f"build{streams}.log"), "w") as log:
            if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                print(f"parked_probe: the build at {streams} streams failed, see build{streams}.log")
                status = 1
                continue
        run = subprocess.run([os.path.join(obj, "bench"), "+test=parked", "+seed=22", "+period_ns=1"],
                             cwd=ROOT, capture_output=True, text=True)
        open(os.path.join(folder, f"run{streams}.log"), "w").write(run.stdout + run.stderr)
        lines = [line for line in run.stdout.splitlines()
                 if line.startswith(("INFO probe", "INFO parked", "BENCH"))]
        if not any(line.startswith("INFO probe") for line in lines):
            print(f"parked_probe: the run at {streams} streams printed no window, see run{streams}.log")
            status = 1
        print(f"{streams} streams:")
        for line in lines:
            print("  " + line)
    sys.exit(status)


if __name__ == "__main__":
    main()
