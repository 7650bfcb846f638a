import argparse
import collections
import os
import random
import re
import subprocess
import sys

import run_solver_tests
import solver_vectors as sv

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))


def read_dump(folder):
    values = collections.defaultdict(dict)
    for name in os.listdir(folder):
        if not name.endswith(".txt"):
            continue
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0] == "sym":
                    continue
                numbers = [int(f) for f in fields[1:]]
                key = fields[0]
                if key in ("codes",):
                    values[key][tuple(numbers[:2])] = numbers[2]
                elif key == "pivot":
                    values[key][tuple(numbers[:3])] = tuple(numbers[3:])
                elif key in ("decide",):
                    continue
                else:
                    values[key][tuple(numbers[:-2])] = (numbers[-2], numbers[-1])
    return values


def build_case(directory, dump, seed):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    passes = sorted({key[0] for key in dump["codes"]})
    codes = {p: [dump["codes"][p, a] for a in range(len([k for k in dump["codes"] if k[0] == p]))] for p in passes}
    count = len(codes[1])

    response_words = [rng.getrandbits(48) for _ in range(256)]
    for k in range(count):
        for p in range(16):
            low = sv.pack12(dump["b"][k, 2 * p])
            high = sv.pack12(dump["b"][k, 2 * p + 1]) if 2 * p + 1 < 31 else 0
            response_words[16 * k + p] = (high << 24) | low
    sv.write_hex(os.path.join(directory, "response.hex"), response_words, 12)
    fields = [[dump["e"][(t,)] for t in range(367)] + [(rng.randint(-2048, 2047), 0)]]
    if "residual" in dump:
        fields.append([dump["residual"][(t,)] for t in range(367)] + [(0, 0)])
    else:
        fields.append(fields[0])
    for index, field in enumerate(fields):
        words = [rng.getrandbits(48) for _ in range(256)]
        for m in range(184):
            words[m] = (sv.pack12(field[2 * m + 1]) << 24) | sv.pack12(field[2 * m])
        sv.write_hex(os.path.join(directory, f"chip{index}.hex"), words, 12)

    factor = sv.Factor(rng)
    symbol = sv.Memory64(rng)
    sv.write_hex(os.path.join(directory, "init.f0.hex"), factor.banks[0].words, 16)
    sv.write_hex(os.path.join(directory, "init.f1.hex"), factor.banks[1].words, 16)
    sv.write_hex(os.path.join(directory, "init.sym.hex"), symbol.words, 16)

    commands = []
    recips = [(0, 0)] * 32
    excluded = 0
    expected_w = {}

    def record(op, pass_index, chip_index):
        step = len(commands)
        code_word = 0
        for a, code in enumerate(codes[pass_index + 1]):
            code_word |= code << (4 * a)
        commands.append(f"{sv.OPS[op]} {pass_index} {len(codes[pass_index + 1])} {code_word:016x} {chip_index}")
        sv.write_hex(os.path.join(directory, f"step{step}.f0.hex"), factor.banks[0].words, 16)
        sv.write_hex(os.path.join(directory, f"step{step}.f1.hex"), factor.banks[1].words, 16)
        sv.write_hex(os.path.join(directory, f"step{step}.sym.hex"), symbol.words, 16)
        table = [(e << 16) | m for m, e in recips]
        sv.write_hex(os.path.join(directory, f"step{step}.recip.hex"), table + [excluded], 5)

    def put_y(number):
        for n in range(22):
            for a in range(len(codes[number])):
                symbol.put(8 * n + (a >> 1), a & 1, dump["y"][number, n, a])

    def run_factor(number):
        nonlocal recips, excluded
        k = len(codes[number])
        for i in range(k):
            for j in range(i):
                factor.put(sv.L0_BASE + sv.TRIANGLE[i] + (j >> 2), j & 3, dump["L0"][number, i, j])
                factor.put(sv.L1_BASE + sv.TRIANGLE[i] + (j >> 2), j & 3, dump["L1"][number, i, j])
            for j in range(k):
                factor.put(sv.C_BASE + 4 * i + (j >> 2), j & 3, dump["C2"][number, i, j])
        recips = [(0, 0)] * 32
        excluded = 0
        for (p, row, j), (d, m, e) in dump["pivot"].items():
            if p == number:
                recips[j if row == 0 else 16 + j] = (m, e)
                if d <= 0:
                    excluded |= 1 << codes[number][j]
        record("factor", number - 1, number - 1)

    def run_solve(number):
        k = len(codes[number])
        for n in range(22):
            for a in range(k):
                symbol.put(8 * n + (a >> 1), a & 1, dump["x"][number, n, a])
                expected_w[number, n, a] = dump["w"][number, n, a]
        for a in range(k):
            symbol.put(sv.SCRATCH_BASE + a, 0, dump["w"][number, 0, a])
            symbol.put(sv.SCRATCH_BASE + a, 1, dump["g"][number, a])
        record("solve", number - 1, number - 1)

    # first pass: match and correlate in one command, factor, solve
    put_y(1)
    for i in range(count):
        for j in range(count):
            if i >= j:
                factor.put(sv.R0_BASE + sv.TRIANGLE[i] + (j >> 2), j & 3, dump["R0"][i, j])
            factor.put(sv.R1_BASE + 4 * i + (j >> 2), j & 3, dump["R1"][i, j])
    record("match", 0, 0)
    run_factor(1)
    run_solve(1)

    # second pass: factor, match over the residual, solve
    if 2 in passes:
        run_factor(2)
        put_y(2)
        record("match", 1, 1)
        run_solve(2)
    with open(os.path.join(directory, "commands.txt"), "w") as handle:
        handle.write(f"{len(commands)}\n")
        for line in commands:
            handle.write(line + "\n")
    return codes, expected_w, dump


def check_writes(text, codes, expected_w, dump):
    """Each symbol entry of a pass is written in this order: w (block 0 and
    blocks 2 to 21), r then w (block 1), r0 after w (block 0), then x."""
    errors = 0
    solve_index = 0
    writes = collections.defaultdict(list)
    for line in text.splitlines():
        if line.startswith("CYCLES op 3"):
            number = solve_index + 1
            k = len(codes[number])
            for n in range(22):
                for a in range(k):
                    sequence = writes[8 * n + (a >> 1), a & 1]
                    w = expected_w[number, n, a]
                    if n == 1:
                        wanted = [dump["r"][number, a], w]
                    elif n == 0:
                        wanted = [w, dump["r0"][number, a]]
                    else:
                        wanted = [w]
                    got = sequence[:-1]
                    if got != wanted:
                        if errors < 8:
                            print(f"  pass {number} block {n} code {a}: writes {got} expected {wanted}")
                        errors += 1
            solve_index += 1
        if line.startswith("CYCLES"):
            writes.clear()
        match = re.match(r"TRACE \d+ symbol write (\d+) mask (\d) data ([0-9a-f]+)", line)
        if match:
            data = int(match.group(3), 16)
            value = (sv_signed(data & 0xFFFF), sv_signed(data >> 16))
            writes[int(match.group(1)), int(match.group(2))].append(value)
    return errors


def sv_signed(value):
    return value - 0x10000 if value & 0x8000 else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "solver", "model"))
    parser.add_argument("--lanes", type=int, nargs="+", default=[4])
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--rtl", default=None, help="folder of the solver RTL, for checks on a changed copy")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.cases) if os.path.isdir(os.path.join(args.cases, name)))
    if not names:
        print("FAIL no cases")
        return 1
    failures = 0
    for lanes in args.lanes:
        binary = run_solver_tests.build(args.work, lanes, args.rtl)
        for index, name in enumerate(names):
            dump_dir = os.path.join(args.work, "dump", name)
            model = subprocess.run([sys.executable, os.path.join(ROOT, "model", "jd_model.py"), os.path.join(args.cases, name), "--dump", dump_dir],
                                   capture_output=True, text=True)
            if model.returncode != 0:
                print(f"{name}: FAIL model exit {model.returncode}\n{model.stderr[-2000:]}")
                failures += 1
                continue
            dump = read_dump(dump_dir)
            directory = os.path.join(args.work, f"case_{lanes}_{name}")
            codes, expected_w, dump = build_case(directory, dump, index)
            result = subprocess.run([binary, f"+case={directory}", "+trace"], capture_output=True, text=True)
            lines = result.stdout.splitlines()
            passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
            write_errors = check_writes(result.stdout, codes, expected_w, dump) if passed else 0
            passed = passed and write_errors == 0
            cycles = re.findall(r"CYCLES op (\d) pass (\d) count (\d+) lanes \d cycles (\d+)", result.stdout)
            summary = " ".join(f"{op}/{p}/{k}:{c}" for op, p, k, c in cycles)
            queue = " ".join(line for line in lines if line.startswith("QUEUE"))
            print(f"lanes {lanes} {name} passes {len(codes)} K {len(codes[1])}: {'PASS' if passed else 'FAIL'} [{summary}] {queue}")
            if not passed:
                failures += 1
                print("\n".join(line for line in lines if not line.startswith("TRACE"))[-3000:])
    print("ALL PASS" if failures == 0 else f"{failures} FAILED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
