import re
import subprocess
import sys
import threading
import time

smt2, split_bits, workers, time_limit, log_path = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), \
    float(sys.argv[4]), sys.argv[5]

MODULE = "tone_amplitude_core"
CASES = 1 << split_bits
SHOWN = ["vector_re", "vector_im", "angle", "tone_im"]
SIGNED = {"vector_re", "vector_im", "tone_im"}

prelude = "(set-logic QF_BV)\n" + open(smt2).read() + f"""
(declare-fun s () |{MODULE}_s|)
(assert (|{MODULE}_n above| s))
"""


def decode(witness):
    values = []
    for name, field in zip(SHOWN, re.findall(r"#b([01]+)", witness)):
        value = int(field, 2)
        if name in SIGNED and field[0] == "1":
            value -= 1 << len(field)
        values.append(f"{name}={value}")
    return " ".join(values)


results = {}
lock = threading.Lock()
log = open(log_path, "w")
deadline = time.monotonic() + time_limit


# One incremental solver for every worker, which takes every WORKERS-th value of the angle's top bits
def worker(index):
    solver = subprocess.Popen(["yices-smt2", "--incremental"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, bufsize=1)
    solver.stdin.write(prelude)
    for case in range(index, CASES, workers):
        if time.monotonic() > deadline:
            break
        start = time.monotonic()
        solver.stdin.write(f"(push 1)\n(assert (= ((_ extract 15 {16 - split_bits}) (|{MODULE}_n angle| s)) "
                           f"(_ bv{case} {split_bits})))\n(check-sat)\n")
        solver.stdin.flush()
        answer = solver.stdout.readline().strip()
        witness = ""
        if answer == "sat":
            values = " ".join(f"(|{MODULE}_n {name}| s)" for name in SHOWN)
            solver.stdin.write(f"(get-value ({values}))\n")
            solver.stdin.flush()
            witness = solver.stdout.readline().strip()
            while witness.count("(") > witness.count(")"):
                witness += " " + solver.stdout.readline().strip()
            witness = decode(witness)
        solver.stdin.write("(pop 1)\n")
        with lock:
            results[case] = (answer or "no answer", time.monotonic() - start, witness)
            log.write(f"case {case:4d} {results[case][0]:8s} {results[case][1]:8.2f} s {witness}\n")
            log.flush()
        if answer != "unsat":
            break
    solver.stdin.close()
    solver.kill()


threads = [threading.Thread(target=worker, args=(index,)) for index in range(workers)]
for thread in threads:
    thread.start()
for thread in threads:
    thread.join()

# REPORT
log.close()

unsat = [case for case, result in results.items() if result[0] == "unsat"]
sat = [case for case, result in results.items() if result[0] == "sat"]
slowest = max((result[1] for result in results.values()), default=0.0)
print(f"{len(unsat)} of {CASES} cases unsat, {len(sat)} sat, slowest {slowest:.1f} s")
for case in sat:
    print(f"counterexample in case {case}: {results[case][2]}")
if sat:
    sys.exit(1)
if len(unsat) != CASES:
    print(f"no proof: {CASES - len(results)} cases unanswered, "
          f"{len(results) - len(unsat) - len(sat)} without a verdict")
    sys.exit(2)
