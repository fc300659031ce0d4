#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))

# MESSAGE MODEL SCOPES
RESIDENCE = {"VPNS": "2", "CORE_DROPS": "true", "CACHE_REPLACEMENT": "false",
             "PTE_CHANGES": "false", "ROOT_WRITES": "false"}
WALKS = {"VPNS": "2", "CORE_DROPS": "false", "CACHE_REPLACEMENT": "true",
         "PTE_CHANGES": "false", "ROOT_WRITES": "false"}
SOFTWARE = {"VPNS": "1", "CORE_DROPS": "true", "CACHE_REPLACEMENT": "true",
            "PTE_CHANGES": "true", "ROOT_WRITES": "false"}
ROOT = {"VPNS": "1", "CORE_DROPS": "true", "CACHE_REPLACEMENT": "true",
        "PTE_CHANGES": "false", "ROOT_WRITES": "true"}
FOREIGN = {"VPNS": "2", "CORE_DROPS": "false", "CACHE_REPLACEMENT": "false",
           "PTE_CHANGES": "false", "ROOT_WRITES": "false", "FOREIGN_BLOCK": "true"}

# PIPELINE MODEL SCOPES
HITS = {"CORES": "1", "KEYS": "2", "CORE_DROPS": "true", "ROOT_WRITES": "false", "OTHER_FILLS": "false"}
STALE = {"CORES": "2", "KEYS": "1", "CORE_DROPS": "true", "ROOT_WRITES": "false", "OTHER_FILLS": "true"}
FILLS = {"CORES": "1", "KEYS": "3", "CORE_DROPS": "true", "ROOT_WRITES": "false", "OTHER_FILLS": "false",
         "CHECK_DRAIN": "false"}
REUSE = {"CORES": "1", "KEYS": "2", "CORE_DROPS": "false", "ROOT_WRITES": "true", "OTHER_FILLS": "false"}


def rule(scope, **changes):
    merged = dict(scope)
    merged.update(changes)
    return merged


# name: (model, constants, expected failure or None for a passing run)
RUNS = {
    "messages-residence": ("messages", RESIDENCE, None),
    "messages-walks": ("messages", WALKS, None),
    "messages-software": ("messages", SOFTWARE, None),
    "messages-root": ("messages", ROOT, None),
    "messages-foreign": ("messages", FOREIGN, None),
    "pipeline-hits": ("pipeline", HITS, None),
    "pipeline-stale": ("pipeline", STALE, None),
    "pipeline-fills": ("pipeline", FILLS, None),
    "pipeline-reuse": ("pipeline", REUSE, None),

    "messages-dr2-no-stale-mark": (
        "messages", rule(WALKS, MARK_STALE="false"),
        'invariant "PTE cache matches memory" failed'),
    "messages-leaf-read-under-lock": (
        "messages", rule(WALKS, LEAF_READ_CHECKS_LOCK="false"),
        'invariant "PTE cache matches memory" failed'),
    "messages-case1-update-by-tag": (
        "messages", rule(ROOT, EVICTION_INVALIDATES="false", UPDATE_MATCHES_CONTENT="false"),
        'invariant "PTE cache matches memory" failed'),
    "messages-root-write-keeps-ways": (
        "messages", rule(ROOT, ROOT_WRITE_INVALIDATES="false", CHECK_CACHE_MATCHES_MEMORY="false"),
        'invariant "translation names the page\'s own frame" failed'),
    "messages-stale-allocation-fills": (
        "messages", rule(ROOT, STALE_ALLOCATION_FILLS="true", CHECK_CACHE_MATCHES_MEMORY="false"),
        'invariant "translation names the page\'s own frame" failed'),
    "messages-case1-allocation-update-by-tag": (
        "messages", rule(ROOT, ALLOCATION_FILLS="false", UPDATE_MATCHES_CONTENT="false",
                         CHECK_CACHE_MATCHES_MEMORY="false"),
        'invariant "translation names the page\'s own frame" failed'),
    "messages-case2-shared-pte-cacheable": (
        "messages", rule(FOREIGN, SHARED_PTE_NONCACHEABLE="false"),
        "second block read a frame number of this block"),
    "messages-case3-no-evict-page": (
        "messages", rule(SOFTWARE, EVICT_PAGE_COMMAND="0"),
        'invariant "PTE in memory holds the software mapping" failed'),
    "messages-case3-cached-pte-changed": (
        "messages", rule(SOFTWARE, EVICT_PAGE_COMMAND="0", CHANGE_CACHED_ONLY="true"),
        'invariant "translation names the page\'s own frame" failed'),
    "messages-evict-page-only-when-cached": (
        "messages", rule(SOFTWARE, EVICT_PAGE_COMMAND="1"),
        'invariant "PTE in memory holds the software mapping" failed'),
    "messages-evict-page-by-frame": (
        "messages", rule(SOFTWARE, EVICT_PAGE_COMMAND="3"),
        'invariant "PTE in memory holds the software mapping" failed'),
    "messages-case4-clear-after-set": (
        "messages", rule(RESIDENCE, SET_CANCELS_OLDER_CLEAR="false"),
        'invariant "translation is covered by a residence bit" failed'),
    "messages-case5-refill-before-writeback": (
        "messages", rule(WALKS, STOP_ORDERS_PAGE_WRITES="false"),
        'invariant "core reads the latest data" failed'),
    "messages-notice-kept-after-shootdown": (
        "messages", rule(RESIDENCE, ACK_VOIDS_NOTICE="false"),
        'invariant "translation is covered by a residence bit" failed'),
    "messages-notice-sent-before-ack": (
        "messages", rule(RESIDENCE, ACK_CANCELS_SENT_NOTICE="false", ANSWER_CANCELS_SENT_NOTICE="false"),
        'invariant "translation is covered by a residence bit" failed'),
    "messages-notice-on-a-later-miss": (
        "messages", rule(RESIDENCE, NOTICE_NEXT_MISS_ONLY="false"),
        'invariant "translation is covered by a residence bit" failed'),
    "messages-evictor-waits-for-page": (
        "messages", rule(WALKS, WAIT_FOR_PAGE_ENTRIES="true"),
        "deadlock"),
    "pipeline-dr1-no-wait": (
        "pipeline", rule(HITS, WAIT_FOR_ANSWERS="false"),
        "residence bits read without a core that holds the frame"),
    "pipeline-dr2-no-stale-mark": (
        "pipeline", rule(STALE, MARK_STALE="false"),
        'invariant "translation names the frame of its page" failed'),
    "pipeline-dr4-one-cycle-fill": (
        "pipeline", rule(FILLS, FILL_READS_SET="false"),
        'invariant "PTE cache matches memory" failed'),
    "pipeline-walk-fill-after-update": (
        "pipeline", rule(FILLS, ALLOCATION_FILLS="false"),
        'invariant "PTE cache matches memory" failed'),
    "pipeline-case1-update-by-tag": (
        "pipeline", rule(REUSE, EVICTION_INVALIDATES="false", UPDATE_MATCHES_CONTENT="false"),
        'invariant "PTE cache matches memory" failed'),
    "pipeline-root-write-keeps-ways": (
        "pipeline", rule(REUSE, ROOT_WRITE_SWEEPS="false", CHECK_CACHE_MATCHES_MEMORY="false"),
        'invariant "translation names the frame of its page" failed'),
    "pipeline-stale-allocation-fills": (
        "pipeline", rule(REUSE, STALE_ALLOCATION_FILLS="true", CHECK_CACHE_MATCHES_MEMORY="false"),
        'invariant "translation names the frame of its page" failed'),
    "pipeline-case4-clear-after-set": (
        "pipeline", rule(HITS, SET_CANCELS_OLDER_CLEAR="false"),
        'invariant "translation is covered by a residence bit" failed'),
    "pipeline-evictor-waits-for-page": (
        "pipeline", rule(HITS, WAIT_FOR_PAGE_ENTRIES="true"),
        'liveness property "pipeline drains" violated'),
}

SETS = {
    "passing": [name for name, run in RUNS.items() if run[2] is None],
    "counterexamples": [name for name, run in RUNS.items() if run[2] is not None],
}


def set_constants(text, constants, source):
    for name, value in constants.items():
        pattern = re.compile(r"^(\s*%s\s*:\s*)[^;]+;" % re.escape(name), re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + value + ";", text)
        if count != 1:
            sys.exit("%s: constant %s found %d times" % (source, name, count))
    return text


def build(name, threads, out_dir):
    model, constants, _ = RUNS[name]
    source = os.path.join(MODEL_DIR, model + ".m")
    with open(source) as handle:
        text = "-- Generated by model/run_models.py from model/%s.m for the run %s (%d threads).\n" \
            % (model, name, threads) + set_constants(handle.read(), constants, source)

    # An unchanged model keeps its verifier, because gcc takes longer than most runs.
    base = os.path.join(out_dir, name)
    if os.path.exists(base) and os.path.exists(base + ".m"):
        with open(base + ".m") as handle:
            if handle.read() == text:
                return
    with open(base + ".m", "w") as handle:
        handle.write(text)
    subprocess.run(["rumur", "--threads", str(threads), "--deadlock-detection", "stuck",
                    "--output", base + ".c", base + ".m"], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", base, base + ".c", "-lpthread"], check=True)


def check(name, timeout, out_dir):
    expected = RUNS[name][2]
    base = os.path.join(out_dir, name)
    start = time.monotonic()
    timed_out = False
    with open(base + ".log", "w") as log:
        try:
            result = subprocess.run([base], stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            timed_out = True
    seconds = time.monotonic() - start

    with open(base + ".log") as handle:
        log_text = handle.read()
    explored = re.search(r"^\s*(\d+) states, \d+ rules fired in \d+s\.", log_text, re.MULTILINE)
    states = explored.group(1) if explored else "?"
    steps = len(re.findall(r"^Rule .* fired\.$", log_text, re.MULTILINE))
    error = re.search(r"error trace for the error:\s*\n\s*\n\s*(.+)", log_text) \
        or re.search(r"^\s*(liveness property .* violated)", log_text, re.MULTILINE)
    error = error.group(1).strip() if error else ""

    # A time-out, a crash or an unparsed log is a failure whatever the run expects.
    if timed_out:
        passed, note = False, "time-out after %d s" % timeout
    elif explored is None:
        passed, note = False, "no state count in %s.log" % base
    elif expected is None:
        passed = result.returncode == 0 and "No error found." in log_text and not error
        note = "no error" if passed else "unexpected: %s" % (error or "exit %d" % result.returncode)
    else:
        passed = result.returncode != 0 and expected in error
        note = "%s after %d steps" % (error, steps) if passed else \
            "expected '%s', got '%s'" % (expected, error or "no error")

    print("%-42s %-4s %9s states %7.1f s  %s" % (name, "ok" if passed else "FAIL", states, seconds, note),
          flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Run the Murphi models of the ordering protocol.")
    parser.add_argument("runs", nargs="+", help="run names, 'passing' or 'counterexamples'")
    parser.add_argument("--threads", type=int, default=4, help="threads of one verifier")
    parser.add_argument("--jobs", type=int, default=1, help="verifiers run at once")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one verifier")
    parser.add_argument("--out", default="build/model")
    args = parser.parse_args()

    for tool in ("rumur", "gcc"):
        if shutil.which(tool) is None:
            sys.exit("%s is not installed (make model-tools installs rumur)" % tool)

    names = []
    for item in args.runs:
        if item in SETS:
            names.extend(SETS[item])
        elif item in RUNS:
            names.append(item)
        else:
            sys.exit("unknown run %s" % item)

    os.makedirs(args.out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max(args.jobs, args.threads)) as pool:
        list(pool.map(lambda name: build(name, args.threads, args.out), names))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda name: check(name, args.timeout, args.out), names))

    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(names) - passed))
    return 0 if passed == len(names) else 1


if __name__ == "__main__":
    sys.exit(main())
