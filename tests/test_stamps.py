"""Layout stages rerun on a change of their inputs' content, not of their dates."""

import os
import shutil
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SOURCES = ["Makefile", "scripts", "tools", "flow", "constraints", "rtl", "designs", "views"]
TARGETS = ["timing-fec_decoder", "abstract-fec_decoder"]

# Stand-in for synthesis and the layout tool. Each call is logged, and each
# output is a hash of the stamps beside it, so it changes with the inputs.
FAKE_TOOL = """\
#!/usr/bin/env python3
import hashlib, os, sys
from pathlib import Path

args = sys.argv[1:]
if "-log" in args:
    out = Path(args[args.index("-log") + 1]).parent
    stage = Path(args[-1]).stem
else:
    out = Path(os.environ["SYNTH_DIR"])
    stage = "synth"
level = os.environ["LEVEL"]
digest = hashlib.sha256(b"".join(p.read_bytes() for p in sorted(out.glob("*.inputs.sha256")))).hexdigest()
if os.environ.get("SAME_OUTPUTS"):
    digest = "same"
with open(os.environ["STAGE_LOG"], "a") as log:
    log.write(f"{level}/{out.name}\\n")

outputs = {"synth": ["netlist.v"], "timing": ["timing.txt"],
           "final": ["final.odb", "final.def", "final.v", "final.spef", "timing.txt"],
           "abstract": [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in ("ss", "tt", "ff")]}
for name in outputs.get(stage, [f"{stage}.odb", "timing.txt"]):
    (out / name).write_text(f"{stage} {digest}\\n")
"""

ALL_STAGES = {f"fec_decoder/{stage}" for stage in
              ["synth", "floorplan", "place", "cts", "groute", "route", "eco", "final",
               "timing_shift_ss_ff", "timing_func_tt", "abstract"]}
AFTER_CTS = {f"fec_decoder/{stage}" for stage in
             ["cts", "groute", "route", "eco", "final", "timing_shift_ss_ff", "timing_func_tt", "abstract"]}


class Tree:
    """A copy of the project's make flow, run with the stand-in tools."""

    def __init__(self, path):
        self.path = path
        for name in SOURCES:
            source = ROOT / name
            if source.is_dir():
                shutil.copytree(source, path / name, ignore=shutil.ignore_patterns("__pycache__"))
            else:
                shutil.copy2(source, path / name)
        self.tool = path / "fake_tool.py"
        self.tool.write_text(FAKE_TOOL)
        self.tool.chmod(0o755)
        self.stage_log = path / "stages.log"
        self.stage_log.touch()

    def make(self, *options, targets=TARGETS, same_outputs=False):
        command = ["make", "--no-print-directory", "-C", str(self.path), f"GATESYN={self.tool}",
                   f"OPENROAD_EXE={self.tool}", "FLOW_BUILD=build/flow", *options, *targets]
        environment = {name: value for name, value in os.environ.items()
                       if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "SAME_OUTPUTS")}
        environment["STAGE_LOG"] = str(self.stage_log)
        if same_outputs:
            environment["SAME_OUTPUTS"] = "1"
        return subprocess.run(command, capture_output=True, text=True, env=environment)

    def run_stages(self, same_outputs=False):
        """Runs make and returns the stages that it ran."""
        before = len(self.stage_log.read_text().splitlines())
        result = self.make(same_outputs=same_outputs)
        assert result.returncode == 0, result.stdout + result.stderr
        return set(self.stage_log.read_text().splitlines()[before:])

    def sources(self):
        return [path for name in SOURCES for path in
                ([self.path / name] if (self.path / name).is_file() else (self.path / name).rglob("*"))
                if path.is_file()]


def up_to_date(tree):
    """Misses of make -q and make -n on a tree where nothing should run."""
    misses = []
    question = tree.make("-q")
    if question.returncode != 0:
        misses.append(f"make -q exits {question.returncode}")
    dry = tree.make("-n")
    commands = [line for line in dry.stdout.splitlines() if not line.startswith("make: Nothing to be done")]
    if dry.returncode != 0 or commands:
        misses.append(f"make -n would run:\n{dry.stdout[:2000]}{dry.stderr[:2000]}")
    return misses


def content_misses(tree):
    """Runs the flow through a touch of every source and a one-byte change,
    and returns what went against content-based reruns, up to the first step
    that shows any."""
    misses = []
    ran = tree.run_stages()
    if ran != ALL_STAGES:
        return [f"first run ran {sorted(ran)}"]
    misses += up_to_date(tree)
    if misses:
        return misses

    # Dates alone: every source a minute newer than every output
    later = time.time() + 60
    for path in tree.sources():
        os.utime(path, (later, later))
    misses += [f"after touching every source, {miss}" for miss in up_to_date(tree)]
    ran = tree.run_stages()
    if ran:
        misses.append(f"after touching every source, make ran {sorted(ran)}")
    if misses:
        return misses

    # One byte of the clock tree script
    script = tree.path / "flow/cts.tcl"
    script.write_bytes(script.read_bytes() + b"\n")
    if tree.make("-q").returncode != 1:
        misses.append("after a change of flow/cts.tcl, make -q finds nothing to do")
    dry = tree.make("-n")
    if "cts of fec_decoder" not in dry.stdout:
        misses.append(f"after a change of flow/cts.tcl, make -n shows no clock tree run:\n{dry.stdout[:2000]}")
    ran = tree.run_stages()
    if ran != AFTER_CTS:
        misses.append(f"after a change of flow/cts.tcl, make ran {sorted(ran)}, not {sorted(AFTER_CTS)}")
    misses += [f"after the rerun, {miss}" for miss in up_to_date(tree)]
    return misses


def test_reruns_follow_content(tmp_path):
    assert content_misses(Tree(tmp_path)) == []


# Stages that read each file, directly or through what they source. The tool
# gives the same outputs whatever the inputs, as the layout does after a change
# of a constraint that it does not act on, so only the stages whose stamps list
# the file run again.
AFTER_SYNTH = ALL_STAGES - {"fec_decoder/synth"}
READERS = {
    "constraints/fec_decoder/clocks.sdc": ALL_STAGES,
    "constraints/fec_decoder/shift.sdc": ALL_STAGES,
    "constraints/sram_derates.sdc": ALL_STAGES,
    "constraints/derates.sdc": ALL_STAGES,
    "flow/common.tcl": AFTER_SYNTH,
    "flow/settings.tcl": AFTER_SYNTH,
    "flow/lefs.tcl": AFTER_SYNTH,
}


def reader_misses(tree):
    misses = []
    ran = tree.run_stages(same_outputs=True)
    if ran != ALL_STAGES:
        return [f"first run ran {sorted(ran)}"]
    for name, readers in READERS.items():
        source = tree.path / name
        source.write_bytes(source.read_bytes() + b"\n")
        ran = tree.run_stages(same_outputs=True)
        if ran != readers:
            misses.append(f"after a change of {name}, make ran {sorted(ran)}, missing {sorted(readers - ran)}")
    return misses


def test_reruns_follow_what_stages_read(tmp_path):
    assert reader_misses(Tree(tmp_path)) == []


# Files that the scripts of flat timing and of the top's final timing read,
# besides the tool's own views
LEVELS = ["fec_decoder", "fec_window", "fec_pool"]
TOP_CONSTRAINTS = [f"constraints/fec_pool/{name}.sdc" for name in ["func", "shift", "clocks", "ports", "crossings"]] + \
    ["constraints/derates.sdc", "constraints/sram_derates.sdc"]
FLAT_READS = ["scripts/flat_timing.tcl", "views/thermal_sensor.lef", "build/views/fakeregfile_64x64.lib"] + \
    TOP_CONSTRAINTS + [f"build/flow/{level}/final/final.{kind}" for level in LEVELS for kind in ("v", "spef")]
TOP_TIMING_READS = ["flow/timing.tcl", "flow/common.tcl", "flow/settings.tcl", "flow/lefs.tcl", "flow/report.tcl",
                    "flow/held_nets.tcl", "build/flow/fec_pool/final/final.odb",
                    "build/flow/fec_pool/final/final.spef"] + TOP_CONSTRAINTS + \
    [f"build/flow/{partition}/abstract/{partition}_{corner}.lib"
     for partition in ["fec_decoder", "fec_window"] for corner in ("ss", "tt", "ff")]
STAMP_READS = {
    **{f"build/flow/flat/{run}/flat.inputs.sha256": FLAT_READS
       for run in ["func_ss", "func_ff", "shift_ss", "shift_ff"]},
    **{f"build/flow/fec_pool/final/timing_{run}/timing.inputs.sha256": TOP_TIMING_READS
       for run in ["shift_ss_ff", "func_tt"]},
}


def stamp_prerequisites(tree):
    """The prerequisites of every explicit target, from make's database."""
    result = tree.make("-pq", targets=["FORCE"])
    prerequisites = {}
    for line in result.stdout.splitlines():
        target, colon, rest = line.partition(": ")
        if colon and target.endswith(".inputs.sha256") and not line.startswith(("#", "%")):
            prerequisites.setdefault(target, set()).update(rest.split())
    return prerequisites


def test_flat_and_top_timing_stamps_list_their_reads(tmp_path):
    prerequisites = stamp_prerequisites(Tree(tmp_path))
    misses = {stamp: sorted(set(reads) - prerequisites.get(stamp, set()))
              for stamp, reads in STAMP_READS.items()}
    assert {stamp: missing for stamp, missing in misses.items() if missing} == {}


def damage_stamps(tree, old, new):
    rules = tree.path / "scripts/stamps.mk"
    text = rules.read_text()
    assert old in text
    rules.write_text(text.replace(old, new))


def test_fails_on_stamp_of_names_alone(tmp_path):
    tree = Tree(tmp_path)
    damage_stamps(tree, "sha256sum", "ls")
    misses = content_misses(tree)
    assert any("after a change of flow/cts.tcl, make -q finds nothing" in miss for miss in misses), misses


def test_fails_on_stamp_rewritten_every_call(tmp_path):
    tree = Tree(tmp_path)
    damage_stamps(tree, "cmp -s $@.new $@ && rm $@.new || ", "")
    misses = content_misses(tree)
    assert any("make -q exits 1" in miss for miss in misses), misses
