"""scripts/lef_antenna.py on a small abstract: the areas written into each
signal pin ahead of its first PORT, and a stop, with no output written, on
a pin missing from the table, a table line without a pin, a direction
that differs, a pin that already has antenna values, a supply pin in the
table, an unreadable table line and a PIN without its END."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "lef_antenna.py")


def pin(name, direction, use="SIGNAL", extra=""):
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n{extra}    PORT\n"
            f"      LAYER Metal2 ;\n        RECT  1 0 1.2 0.72 ;\n    END\n  END {name}\n")


def lef(pins):
    return ("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO tiny\n  CLASS BLOCK ;\n"
            "  SIZE 10 BY 10 ;\n" + "".join(pins) + "END tiny\nEND LIBRARY\n")


GOOD_LEF = lef([pin("a[0]", "INPUT"), pin("y", "OUTPUT"), pin("VDD", "INOUT", "POWER")])
GOOD_TABLE = "# pin direction gate_um2 diff_um2 instance_pins\na[0] INPUT 0.3146 0.0000 1\ny OUTPUT 0.0000 1.4136 1\n"

failures = 0


def expect(label, ok, detail=""):
    global failures
    print(f"{'ok  ' if ok else 'FAIL'}  {label}")
    if not ok:
        failures += 1
        print("      " + detail.replace("\n", "\n      "))


def run(scratch, name, lef_text, table_text):
    paths = {}
    for suffix, text in (("lef", lef_text), ("txt", table_text)):
        paths[suffix] = os.path.join(scratch, f"{name}.{suffix}")
        with open(paths[suffix], "w") as out:
            out.write(text)
    output = os.path.join(scratch, f"{name}_out.lef")
    result = subprocess.run([sys.executable, SCRIPT, "--lef", paths["lef"], "--table", paths["txt"], "--output", output],
                            capture_output=True, text=True)
    text = open(output).read() if os.path.exists(output) else None
    return result.returncode, result.stdout + result.stderr, text


with tempfile.TemporaryDirectory() as scratch:
    code, log, text = run(scratch, "good", GOOD_LEF, GOOD_TABLE)
    expect("good abstract passes", code == 0 and text is not None, log)
    if text is not None:
        a_pin = text[text.index("PIN a[0]"):text.index("END a[0]")]
        y_pin = text[text.index("PIN y"):text.index("END y")]
        vdd_pin = text[text.index("PIN VDD"):text.index("END VDD")]
        expect("input gets its gate area ahead of PORT",
               "ANTENNAGATEAREA 0.3146 ;" in a_pin and a_pin.index("ANTENNAGATEAREA") < a_pin.index("PORT")
               and "ANTENNADIFFAREA" not in a_pin, a_pin)
        expect("output gets its diffusion area ahead of PORT",
               "ANTENNADIFFAREA 1.4136 ;" in y_pin and y_pin.index("ANTENNADIFFAREA") < y_pin.index("PORT")
               and "ANTENNAGATEAREA" not in y_pin, y_pin)
        expect("supply pin left as it was", "ANTENNA" not in vdd_pin, vdd_pin)

    bad = {
        "pin missing from the table": (GOOD_LEF, "a[0] INPUT 0.3146 0.0000 1\n"),
        "table line without a pin": (GOOD_LEF, GOOD_TABLE + "b INPUT 0.2 0.0 1\n"),
        "direction differs": (GOOD_LEF, "a[0] OUTPUT 0.0 1.0 1\ny OUTPUT 0.0000 1.4136 1\n"),
        "pin with antenna values already": (
            lef([pin("a[0]", "INPUT", extra="    ANTENNAGATEAREA 0.1 ;\n"), pin("y", "OUTPUT")]), GOOD_TABLE),
        "supply pin in the table": (GOOD_LEF, GOOD_TABLE + "VDD INOUT 0.0 0.0 0\n"),
        "unreadable table line": (GOOD_LEF, "a[0] INPUT 0.3146 1\ny OUTPUT 0.0000 1.4136 1\n"),
        "PIN without its END": (GOOD_LEF.replace("  END y\n", ""), GOOD_TABLE),
    }
    for number, (label, (lef_text, table_text)) in enumerate(bad.items()):
        code, log, text = run(scratch, f"bad{number}", lef_text, table_text)
        expect(f"stops on {label}", code == 1 and text is None, f"exit {code}\n{log}")

print(f"lef_antenna_bad_input: {failures} failure(s)")
sys.exit(1 if failures else 0)
