# ---------------------------------------------------------------
# test_readmem.py  Case files as read by $readmemh in Verilator
# ---------------------------------------------------------------

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dse_case  # noqa: E402

CASE = os.path.join(ROOT, "tests", "cases", "rule_reload")

PROBE = """\
module readmem_probe #(
  parameter int RULE_BEATS = 260,
  parameter int BEATS      = 1,
  parameter int REPORTS    = 1
);
  logic [31:0]  header  [16];
  logic [255:0] rules   [RULE_BEATS];
  logic [300:0] beats   [BEATS];
  logic [63:0]  reports [REPORTS];
  string        folder;

  initial begin
    if (!$value$plusargs("case=%s", folder))
      $fatal(1, "no +case");
    $readmemh({folder, "/header.hex"}, header);
    $readmemh({folder, "/rules.hex"}, rules);
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/reports.hex"}, reports);
    foreach (header[i])  $display("header %h", header[i]);
    foreach (rules[i])   $display("rules %h", rules[i]);
    foreach (beats[i])   $display("beats %h", beats[i]);
    foreach (reports[i]) $display("reports %h", reports[i]);
    $finish;
  end
endmodule
"""


class Readmem(unittest.TestCase):
    """Every word that the simulator loads equals the word the model reads."""

    def test_rule_reload_case(self):
        verilator = shutil.which("verilator")
        self.assertIsNotNone(verilator, "verilator is not on PATH")
        files = {name: dse_case.read_hex(os.path.join(CASE, f"{name}.hex"))
                 for name in ["header", "rules", "beats", "reports"]}
        with tempfile.TemporaryDirectory() as scratch:
            source = os.path.join(scratch, "readmem_probe.sv")
            with open(source, "w") as handle:
                handle.write(PROBE)
            subprocess.run([verilator, "--binary", "-j", "2", "--Mdir", os.path.join(scratch, "obj"),
                            f"-GRULE_BEATS={len(files['rules'])}", f"-GBEATS={len(files['beats'])}",
                            f"-GREPORTS={len(files['reports'])}", source],
                           check=True, capture_output=True, timeout=600)
            run = subprocess.run([os.path.join(scratch, "obj", "Vreadmem_probe"), f"+case={CASE}"],
                                 check=True, capture_output=True, text=True, timeout=60)
        loaded = {name: [] for name in files}
        for line in run.stdout.splitlines():
            name, _, value = line.partition(" ")
            if name in loaded:
                loaded[name].append(int(value, 16))
        self.assertEqual(len(files["header"]), dse_case.HEADER_WORDS)
        self.assertEqual(files["header"][4], 3)
        for name in files:
            self.assertEqual(loaded[name], files[name], name)


if __name__ == "__main__":
    unittest.main()
