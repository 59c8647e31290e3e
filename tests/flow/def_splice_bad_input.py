"""scripts/def_splice.py on small DEFs: the steps of a changed signal net,
and a stop on a changed clock net, on a net left unrouted, on an unknown
routing statement and on a new via that is not a list of rectangles."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "def_splice.py")

HEAD = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
"""
VIAS = """VIAS 1 ;
    - grid_via + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + ROWCOL 1 5  ;
END VIAS
"""
NEW_VIA = """VIAS 2 ;
    - grid_via + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + ROWCOL 1 5  ;
    - %s
END VIAS
"""
CLOCK = """    - clk ( u1 CLK ) ( u2 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 1000 2000 ) ( * 3000 )
      NEW Metal1 ( 1000 2000 ) Via1_YY ;
"""
SIGNAL = """    - data\\[0\\] ( u1 D ) ( u2 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 500 600 ) ( 900 * )
      NEW Metal2 ( 500 600 ) Via2_YX
      NEW Metal2 ( 900 600 ) RECT ( -100 -155 100 0 ) ;
"""


def design(vias=VIAS, clock=CLOCK, signal=SIGNAL):
    return HEAD + vias + "NETS 2 ;\n" + clock + signal + "END NETS\nEND DESIGN\n"


def run(scratch, name, before, after):
    paths = []
    for suffix, text in (("before", before), ("after", after)):
        path = os.path.join(scratch, f"{name}_{suffix}.def")
        with open(path, "w") as out:
            out.write(text)
        paths.append(path)
    splice = os.path.join(scratch, f"{name}.splice")
    result = subprocess.run([sys.executable, SCRIPT, "--before", paths[0], "--after", paths[1], "--splice", splice],
                            capture_output=True, text=True)
    steps = open(splice).read().split("\n") if result.returncode == 0 else []
    return result.returncode, result.stdout + result.stderr, steps


failures = 0


def expect(label, ok, detail):
    global failures
    print(f"{'ok  ' if ok else 'FAIL'}  {label}")
    if not ok:
        failures += 1
        print("      " + detail.strip().replace("\n", "\n      "))


with tempfile.TemporaryDirectory() as scratch:
    code, output, steps = run(scratch, "same", design(), design())
    expect("unchanged DEFs give no net", code == 0 and "0 nets changed" in output, output)

    moved = SIGNAL.replace("( 900 * )", "( 960 * )").replace("( 900 600 ) RECT", "( 960 600 ) RECT")
    code, output, steps = run(scratch, "signal", design(), design(signal=moved))
    wanted = ["net data\\[0\\]", "path Metal3 ROUTED", "point 500 600", "point 960 600",
              "path Metal2 ROUTED", "point 500 600", "techvia Via2_YX",
              "path Metal2 ROUTED", "point 960 600", "rect -100 -155 100 0", "end"]
    expect("a changed signal net gives its steps", code == 0 and steps[:len(wanted)] == wanted, output + "\n".join(steps))

    code, output, _ = run(scratch, "clock", design(), design(clock=CLOCK.replace("( * 3000 )", "( * 3400 )")))
    expect("a changed clock net stops it", code == 1 and "clock nets changed" in output, output)

    unrouted = SIGNAL.split("\n")[0] + " ;\n"
    code, output, _ = run(scratch, "unrouted", design(), design(signal=unrouted))
    expect("a net routed before and not after stops it", code == 1 and "not after" in output, output)

    tapered = moved.replace("NEW Metal2 ( 500 600 ) Via2_YX", "NEW Metal2 TAPER ( 500 600 ) Via2_YX")
    code, output, _ = run(scratch, "taper", design(), design(signal=tapered))
    expect("an unknown routing statement stops it", code == 1 and "TAPER" in output, output)

    rule_via = "new_via + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + ROWCOL 1 2  ;"
    with_via = moved.replace("Via2_YX", "new_via")
    code, output, _ = run(scratch, "via", design(), design(vias=NEW_VIA % rule_via, signal=with_via))
    expect("a new via by rule stops it", code == 1 and "not a list of rectangles" in output, output)

    rect_via = "new_via + RECT Metal2 ( -100 -100 ) ( 100 100 ) + RECT Via2 ( -95 -95 ) ( 95 95 ) + RECT Metal3 ( -100 -100 ) ( 100 100 ) ;"
    code, output, steps = run(scratch, "rectvia", design(), design(vias=NEW_VIA % rect_via, signal=with_via))
    expect("a new via of rectangles is defined and used", code == 0 and steps[:4] == [
        "via new_via", "viarect Metal2 -100 -100 100 100", "viarect Via2 -95 -95 95 95", "viarect Metal3 -100 -100 100 100"]
        and "blockvia new_via" in steps, output + "\n".join(steps))

sys.exit(1 if failures else 0)
