#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("bench")
parser.add_argument("output")
args = parser.parse_args()

bench = pathlib.Path(args.bench)
output = pathlib.Path(args.output)
output.mkdir(parents=True, exist_ok=True)
for source in bench.glob("*.sv*"):
    shutil.copy(source, output / source.name)

# a run that passes then ends with status 0 and no verdict line
body = output / "parakou_rru_tb_body.svh"
text = body.read_text()
verdict = 'if (errors == 0) $display("BENCH PASS");'
if text.count(verdict) != 1:
    sys.exit(f"drop verdict: {text.count(verdict)} lines print BENCH PASS, expected 1")
body.write_text(text.replace(verdict, "if (errors == 0);"))
print(f"drop verdict: BENCH PASS taken out of {body}")
