#!/usr/bin/env python3
"""Plant known faults in copies of the lane RTL and check that lane-test catches each one, or lane-jerk for the
jerk arithmetic."""
import argparse
import os
import shutil
import subprocess
import sys

FILES = ["acq_lane.v", "acq_lane_frontend.v", "acq_lane_fifo.v", "acq_lane_enable.v", "acq_trajgen.v",
         "acq_segment_store.v", "acq_horner_bank.v", "acq_tables.vh"]

# (name, file, original text, faulty text, make target)
MUTANTS = [
    ("rotation digits", "acq_horner_bank.v",
     "if (n % 4 == 1) begin", "if (n % 4 == 3) begin", "lane-test"),
    ("stride never advances", "acq_segment_store.v",
     "stride <= started ? stride_next : 15'd1;", "stride <= 15'd1;", "lane-test"),
    ("trajgen adds the top difference", "acq_trajgen.v",
     "state[i] <= state[i] + state[i+1];", "state[i] <= state[i] + state[ORDER];", "lane-test"),
    ("odd block start read from the even half", "acq_lane_frontend.v",
     "odd_first ? rd_data[31:16] : rd_data[15:0]", "rd_data[15:0]", "lane-test"),
    ("gate ignores the skid buffer", "acq_lane.v",
     "wire enable_next = input_ready && output_room;", "wire enable_next = input_ready;", "lane-test"),
    ("first segment of a job sends updates", "acq_lane.v",
     "read_valid <= write_valid;", "read_valid <= 1'b1;", "lane-test"),
    ("mixer table entry", "acq_tables.vh",
     "10'd1: acq_sincos = 16'h017f;", "10'd1: acq_sincos = 16'h017e;", "lane-test"),
    ("chirp start with 17 JCHIRP", "acq_lane_frontend.v",
     "(jchirp40 << 4) + (jchirp40 << 1) + jchirp40;", "(jchirp40 << 4) + (jchirp40 << 1);", "lane-jerk"),
    ("JCHIRP zero-extended", "acq_lane_frontend.v",
     "wire [39:0] jchirp40 = {{8{cur_jchirp[31]}}, cur_jchirp};", "wire [39:0] jchirp40 = {8'd0, cur_jchirp};",
     "lane-jerk"),
    ("column slope without 4 KJERK", "acq_lane_frontend.v",
     "jerk_slope = kcol40 + (kjerk40 << 5) + (kjerk40 << 2);", "jerk_slope = kcol40 + (kjerk40 << 5);", "lane-jerk"),
    ("column second difference of 4 KJERK", "acq_lane_frontend.v",
     "wire [39:0] column_diff2 = kjerk40 << 3;", "wire [39:0] column_diff2 = kjerk40 << 2;", "lane-jerk"),
    ("NCO start frequency from the entry's CHIRP", "acq_lane_frontend.v",
     "segment_freq0 <= cur_freq - (chirp48 << 13) - (chirp48 << 11);",
     "segment_freq0 <= cur_freq - ({{16{cur_chirp[31]}}, cur_chirp} << 13) - ({{16{cur_chirp[31]}}, cur_chirp} << 11);",
     "lane-jerk"),
    ("NCO steps with the entry's CHIRP", "acq_lane_frontend.v",
     "run_chirp <= chirp48;", "run_chirp <= {{16{cur_chirp[31]}}, cur_chirp};", "lane-jerk"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("workdir")
    parser.add_argument("--only", type=int, help="run one mutant by index")
    args = parser.parse_args()

    caught = missed = 0
    for index, (name, path, original, faulty, check) in enumerate(MUTANTS):
        if args.only is not None and index != args.only:
            continue
        rtl = os.path.join(args.workdir, f"mutant{index}", "rtl")
        build = os.path.join(args.workdir, f"mutant{index}", "build")
        os.makedirs(rtl, exist_ok=True)
        for file in FILES:
            shutil.copy(os.path.join("rtl/core", file), rtl)
        target = os.path.join(rtl, path)
        text = open(target).read()
        if text.count(original) != 1:
            print(f"mutant {index} ({name}): original text not found once in {path}")
            missed += 1
            continue
        open(target, "w").write(text.replace(original, faulty))
        result = subprocess.run(["make", check, f"LANE_RTL_DIR={rtl}", f"LANE_BUILD={build}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL") or "passed," in line]
        if result.returncode != 0:
            caught += 1
            print(f"mutant {index} ({name}): caught")
        else:
            missed += 1
            print(f"mutant {index} ({name}): MISSED")
        for line in lines[:4] + lines[-1:]:
            print(f"  {line}")
    print(f"{caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
