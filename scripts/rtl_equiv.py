#!/usr/bin/env python3
"""Prove that a module of the RTL is unchanged in function since a commit.

The module as it stood at the commit (from git) is the reference and the
working tree's file is the revision; Yosys matches their outputs and
registers by name (equiv_make), proves each pair (equiv_simple, then
equiv_induct) and fails unless every pair is proven (equiv_status -assert).
--revised takes another file as the revision, to see the check fail on a
changed module.

Prints 'PASS rtl_equiv' or 'FAIL rtl_equiv: reason' as its last line.
"""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

NAME = "rtl_equiv"


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def renamed(text, module, name):
    """The source with its module declaration renamed."""
    pattern = re.compile(rf"^(\s*module\s+){re.escape(module)}\b", re.M)
    result, count = pattern.subn(rf"\g<1>{name}", text)
    if count != 1:
        fail(f"module {module} is declared {count} times in its file")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--file", required=True, help="the module's file, relative to the repository")
    parser.add_argument("--module", required=True)
    parser.add_argument("--commit", required=True, help="the commit of the reference")
    parser.add_argument("--revised", help="the revision's file (default: --file in the working tree)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the proof")
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    shown = subprocess.run(["git", "-C", str(root), "show", f"{args.commit}:{args.file}"],
                           capture_output=True, text=True)
    if shown.returncode != 0:
        fail(f"git show {args.commit}:{args.file}: {shown.stderr.strip()}")
    revised_path = pathlib.Path(args.revised) if args.revised else root / args.file
    if not revised_path.is_file():
        fail(f"no file {revised_path}")

    with tempfile.TemporaryDirectory(prefix="rtl_equiv_") as work:
        work = pathlib.Path(work)
        gold, gate = f"{args.module}_reference", f"{args.module}_revised"
        (work / "reference.sv").write_text(renamed(shown.stdout, args.module, gold))
        (work / "revised.sv").write_text(renamed(revised_path.read_text(), args.module, gate))
        (work / "equiv.ys").write_text(
            f"read_slang reference.sv revised.sv --top {gold} --top {gate}\n"
            "proc\nopt_clean\n"
            f"equiv_make {gold} {gate} equiv\n"
            "hierarchy -top equiv\nflatten\nopt_clean\n"
            "equiv_simple -seq 2\nequiv_induct -seq 2\n"
            "tee -o status.txt equiv_status\n"
            "equiv_status -assert\n")
        try:
            run = subprocess.run(["yosys", "-q", "-l", "equiv.log", "equiv.ys"], cwd=work,
                                 capture_output=True, text=True, timeout=args.timeout,
                                 env={"TMPDIR": "/tmp", "PATH": __import__("os").environ["PATH"]})
        except subprocess.TimeoutExpired:
            fail(f"the proof did not end within {args.timeout} s")
        status = (work / "status.txt").read_text() if (work / "status.txt").exists() else ""
        lines = status.strip().splitlines()
        unproven_lines = [line for line in lines if line.strip().startswith("Unproven")]
        print("\n".join([line for line in lines if line not in unproven_lines] + unproven_lines[:5]))
        counts = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven",
                           status, re.S)
        if run.returncode != 0 or not counts:
            tail = (work / "equiv.log").read_text().strip().splitlines()[-5:] if (work / "equiv.log").exists() else []
            fail(f"yosys exited with status {run.returncode}: " + " | ".join(tail))
        total, proven, unproven = (int(value) for value in counts.groups())
        if total == 0 or unproven != 0 or proven != total:
            fail(f"{unproven} of {total} matched signals unproven")
        if "Equivalence successfully proven!" not in status:
            fail("equiv_status gave no proof")
        print(f"{args.module}: {proven} of {total} signals matched by name (outputs, registers, wires) proven equal to {args.commit}")
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
