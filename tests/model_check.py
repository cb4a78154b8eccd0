import argparse
import hashlib
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import str_model as model

CASES = os.path.join(ROOT, "tests", "cases")
STREAMS = ("nodrift", "drift_later", "drift_earlier")
LSB_PER_RADIAN = model.PHASE_TURN / (2 * math.pi)

failures = []
passes = []


def check(name, condition, detail=""):
    if condition:
        passes.append(name)
        print("ok    %s %s" % (name, detail))
    else:
        failures.append(name)
        print("FAIL  %s %s" % (name, detail))


def angle_error(phase, reference):
    return (np.asarray(phase) - reference + 32768) % model.PHASE_TURN - 32768


def grid(step):
    values = np.arange(-2048, 2048, step, dtype=np.int64)
    i_value, q_value = np.meshgrid(values, values)
    return i_value.ravel(), q_value.ravel()


# cordic units

def check_vectoring():
    # the 14-bit datapath has no fraction bits, so the error grows as the input shrinks
    i_value, q_value = grid(5)
    keep = (i_value != 0) | (q_value != 0)
    i_value, q_value = i_value[keep], q_value[keep]
    magnitude = np.hypot(i_value, q_value)
    reference = np.arctan2(q_value, i_value) * LSB_PER_RADIAN
    error = np.abs(angle_error(model.vectoring_cordic(i_value, q_value), reference))
    bound = 4 + 5 * LSB_PER_RADIAN / magnitude
    large = magnitude >= 1024
    check("vectoring_cordic_error", np.all(error <= bound),
          "max %.1f LSB, %.1f LSB at magnitude 1024 and above, %d points" % (
              error.max(), error[large].max(), len(error)))


def check_rotation():
    i_value, q_value = grid(3)
    i_out, q_out = model.rotation_cordic(i_value, q_value, 0)
    worst = max(np.abs(i_out - i_value).max(), np.abs(q_out - q_value).max())
    check("rotation_phase_0", worst <= 1, "max %d LSB" % worst)

    quarter = [(i_value, q_value), (-q_value, i_value), (-i_value, -q_value), (q_value, -i_value)]
    worst = 0
    for turn, (i_exact, q_exact) in enumerate(quarter):
        i_out, q_out = model.rotation_cordic(i_value, q_value, 16384 * turn)
        i_exact = np.clip(i_exact, -2048, 2047)
        q_exact = np.clip(q_exact, -2048, 2047)
        worst = max(worst, np.abs(i_out - i_exact).max(), np.abs(q_out - q_exact).max())
    check("rotation_quarter_turns", worst <= 1, "max %d LSB" % worst)

    rng = np.random.default_rng(5)
    magnitude = rng.uniform(400, 1400, 20000)
    angle = rng.uniform(0, 2 * math.pi, 20000)
    phase = rng.integers(0, model.PHASE_TURN, 20000)
    i_value = np.round(magnitude * np.cos(angle)).astype(np.int64)
    q_value = np.round(magnitude * np.sin(angle)).astype(np.int64)
    i_out, q_out = model.rotation_cordic(i_value, q_value, phase)
    turn = phase / LSB_PER_RADIAN
    i_exact = i_value * np.cos(turn) - q_value * np.sin(turn)
    q_exact = i_value * np.sin(turn) + q_value * np.cos(turn)
    worst = max(np.abs(i_out - i_exact).max(), np.abs(q_out - q_exact).max())
    check("rotation_any_phase", worst <= 2, "max %.2f LSB from the exact rotation" % worst)


def check_estimator():
    tones = [20, 50, 80, 110, 140, 170, 200, 230]
    late = 0.5
    pilots_at = lambda offset: [
        (int(round(700 * math.cos(2 * math.pi * k * offset / model.BODY + 0.3))),
         int(round(700 * math.sin(2 * math.pi * k * offset / model.BODY + 0.3)))) for k in tones]
    estimator = model.PilotEstimator()
    first = estimator.step(pilots_at(0), tones, 1, 3, restart=True)
    for _ in range(30):
        result = estimator.step(pilots_at(late), tones, 1, 3)
    target = -late * model.ONE_SAMPLE
    check("estimator_restart", first.offset == 0 and first.load == 1 and first.tau == 0)
    check("estimator_late_window", abs(result.tau - target) < 0.01 * model.ONE_SAMPLE,
          "tau %.4f sample for a window %.1f sample late" % (result.tau / model.ONE_SAMPLE, late))


def check_slow_drift():
    tones = [20, 50, 80, 110, 140, 170, 200, 230]
    drift_per_symbol = 544 * 0.1e-6
    symbols = 3000
    pilots_at = lambda offset: [
        (int(round(700 * math.cos(-2 * math.pi * k * offset / model.BODY + 0.3))),
         int(round(700 * math.sin(-2 * math.pi * k * offset / model.BODY + 0.3)))) for k in tones]
    estimator = model.PilotEstimator()
    estimator.step(pilots_at(0), tones, 1, 3, restart=True)
    offsets = []
    for index in range(1, symbols + 1):
        result = estimator.step(pilots_at(index * drift_per_symbol), tones, 1, 3)
        offsets.append(result.offset - model.PHASE_TURN if result.offset >= model.PHASE_TURN // 2 else result.offset)

    # the phase of tone 64 is 64 * R, which must follow the true 128 * 64 * offset
    true_offset = symbols * drift_per_symbol
    expected = round(128 * true_offset)
    steps = sum(1 for before, after in zip(offsets, offsets[1:]) if after != before)
    check("slow_drift_tracking", abs(offsets[-1] - expected) <= 1,
          "R %d after %d symbols at 0.1 ppm, expected %d" % (offsets[-1], symbols, expected))
    check("slow_drift_steps", steps >= expected,
          "R stepped %d times, tone 64 turned by %d LSB" % (steps, 64 * offsets[-1]))


# loop restarts

def check_restarts():
    acting = model.acting_restarts([100], waits=[(95, 140)])
    check("restart_waits_for_slip", acting == [141], "acting at %s" % acting)

    acting = model.acting_restarts([100, 120, 141, 142], waits=[(95, 140)], frees=[190])
    check("restart_joins_waiting", acting == [141, 190], "acting at %s" % acting)

    acting = model.acting_restarts([100, 101, 130, 150], frees=[60, 140, 180])
    check("restart_waits_for_result", acting == [100, 140, 180], "acting at %s" % acting)

    acting = model.acting_restarts([100, 150], frees=[140])
    check("restart_after_result", acting == [100, 150], "acting at %s" % acting)

    acting = model.acting_restarts([100, 150], waits=[(90, 120)], frees=[160, 200])
    check("restart_waits_for_lock_then_result", acting == [121, 160], "acting at %s" % acting)

    acting = model.acting_restarts([100, 150, 300])
    check("restart_without_result", acting == [100], "acting at %s" % acting)

    # REACQUIRE with or just before the LOOP_RESTART
    acting = model.acting_restarts([100], waits=[(95, 140)], drops=[103])
    check("restart_reacquire_ends_slip_wait", acting == [103], "acting at %s" % acting)

    acting = model.acting_restarts([100, 102], waits=[(90, 160)], drops=[104])
    check("restart_reacquire_joins_until_drop", acting == [104], "acting at %s" % acting)

    acting = model.acting_restarts([105], waits=[(90, 160)], drops=[104])
    check("restart_after_drop_acts_at_once", acting == [105], "acting at %s" % acting)

    acting = model.acting_restarts([100, 110], waits=[(105, 160)], frees=[150], drops=[114])
    check("restart_reacquire_keeps_result_wait", acting == [100, 150], "acting at %s" % acting)

    acting = model.acting_restarts([100, 200], waits=[(95, 140), (190, 230)], frees=[150], drops=[103])
    check("restart_later_wait_not_ended", acting == [103, 231], "acting at %s" % acting)


def check_lost_window():
    params, _, samples = load_case("drift_later", None)
    settings = model.settings_from_params(params)
    plain = model.run_chain(samples, settings, window_count=20)["windows"]
    windows = model.run_chain(samples, settings, window_count=20, restarts=(11,), lost=(10,))["windows"]
    lost, first = windows[10], windows[11]
    check("lost_window_drift", lost.tau == 0 and plain[10].tau != 0,
          "tau %d, %d without the restart" % (lost.tau, plain[10].tau))
    check("lost_window_rotation", lost.offset == windows[9].offset, "offset %d" % lost.offset)
    check("lost_window_next_reference", first.offset == 0 and first.tau == 0, "offset %d" % first.offset)


# reacquire

# runs without REACQUIRE, as the model gave them before REACQUIRE was added
PLAIN_RUNS = [
    ("nodrift", {}),
    ("drift_later", {}),
    ("drift_earlier", {}),
    ("drift_later", {"window_count": 40, "restarts": (11, 30), "lost": (10, 29)}),
    ("drift_earlier", {"slip_delay_windows": 3, "window_count": 50}),
    ("nodrift", {"first_word": 80}),
]
PLAIN_DIGEST = "2fe5a67b42d72701666537332b1effe9236f03fafb67ed4eaa4cc65d0e94618f"
PLAIN_KEYS = {"corr", "lock", "windows", "later", "earlier"}


def window_fields(window, first_sample=0):
    return (window.start - first_sample, window.slip, window.offset, window.tau, window.decision,
            window.fft_beats, window.eq_beats)


def check_plain_runs():
    digest = hashlib.sha256()
    keys = True
    for name, options in PLAIN_RUNS:
        params, _, samples = load_case(name, None)
        settings = model.settings_from_params(params)
        for extra in ({}, {"reacquire": ()}):
            run = model.run_chain(samples, settings, **options, **extra)
            keys = keys and set(run) == PLAIN_KEYS
        digest.update(repr(sorted(run)).encode())
        digest.update(np.asarray(run["corr"], dtype="<i8").tobytes())
        digest.update(repr(run["lock"] and sorted(run["lock"].items())).encode())
        digest.update(repr((run["later"], run["earlier"])).encode())
        for window in run["windows"]:
            digest.update(repr((window.index, window.start, window.slip, window.tag, window.offset, window.tau,
                                window.decision, window.fft_beats, window.eq_beats)).encode())
    value = digest.hexdigest()
    check("reacquire_none_unchanged", keys and value == PLAIN_DIGEST,
          "%d runs, digest %s" % (len(PLAIN_RUNS), value[:16]))


def check_reacquire():
    # drift_later with drift_earlier behind it gives two training preambles
    first_params, _, first_samples = load_case("drift_later", None)
    second_params, _, second_samples = load_case("drift_earlier", None)
    settings = model.settings_from_params(first_params)
    shared = first_params[2:6] == second_params[2:6] and first_params[16:] == second_params[16:]
    samples = np.concatenate([first_samples, second_samples])
    moved = len(first_samples)
    first = model.run_chain(first_samples, settings)["windows"]
    second = model.run_chain(second_samples, settings)
    fresh = [window_fields(w) for w in second["windows"]]

    # the REACQUIRE lands a few cycles into the reads of the last started window
    def relock(started):
        word = (first[started - 1].start + 200) // model.SAMPLES_PER_WORD
        run = model.run_chain(samples, settings, reacquire=[(word, started)])
        return word, run["locks"]

    # window 55 decides a slip for window 59, which the second REACQUIRE lets start
    cases = {started: relock(started) for started in (57, 60)}
    for word, (old, new) in cases.values():
        if old["lock"] is None or new["lock"] is None or not new["windows"]:
            check("reacquire_locks", False, "no second lock or no window in it")
            return

    # slip pending
    started = 57
    word, (old, new) = cases[started]
    captured = model.SAMPLES_PER_WORD * (word + 2)
    expected = [window_fields(w) for w in first[:started] if w.start + model.BODY <= captured]
    kept = [window_fields(w) for w in old["windows"]]
    check("reacquire_old_lock_windows",
          old["lock"]["boundary"] == first_params[1] and kept == expected and len(kept) < started,
          "%d of %d started windows delivered whole" % (len(kept), started))

    boundary = moved - model.SAMPLES_PER_WORD * (word + 4) + second_params[1]
    check("reacquire_second_training",
          shared and new["word"] == word + 4 and new["lock"]["boundary"] == boundary,
          "REACQUIRE at word %d, search from word %d, boundary %d, expected %d" % (
              word, new["word"], new["lock"]["boundary"], boundary))

    head = new["windows"][0]
    check("reacquire_new_estimator",
          head.index == started and head.tag == started & 3 and head.offset == 0 and head.tau == 0
          and head.slip == 0,
          "first window %d, tag %d, offset %d, tau %d" % (head.index, head.tag, head.offset, head.tau))

    decided = [w.index for w in old["windows"] if w.decision]
    taken = sum(1 for w in first[:started] if w.slip > 0)
    slips = [w.index for w in new["windows"][:6] if w.slip]
    check("reacquire_slip_pending_cancelled",
          decided and decided[-1] + 4 >= started and old["later"] == taken and not slips,
          "decided at window %s, old lock later %d, slips in the new lock's first windows %s" % (
              decided[-1:], old["later"], slips))

    same = [window_fields(w, moved) for w in new["windows"]] == fresh
    check("reacquire_new_lock_as_fresh",
          same and (new["later"], new["earlier"]) == (second["later"], second["earlier"])
          and all(w.tag & 3 == w.index & 3 for w in new["windows"]),
          "%d windows, later %d earlier %d, %d and %d alone" % (
              len(new["windows"]), new["later"], new["earlier"], second["later"], second["earlier"]))

    # slip in flight
    started = 60
    word, (old, new) = cases[started]
    tagged = first[started - 1]
    taken = sum(1 for w in first[:started] if w.slip > 0)
    slips = [w.index for w in new["windows"][:6] if w.slip]
    head = new["windows"][0]
    same = [window_fields(w, moved) for w in new["windows"]] == fresh
    check("reacquire_slip_in_flight",
          tagged.slip > 0 and tagged.index not in [w.index for w in old["windows"]]
          and old["later"] == taken and not slips and head.offset == 0 and head.tau == 0 and same,
          "slip taken by window %d, old lock later %d, slips in the new lock's first windows %s" % (
              tagged.index, old["later"], slips))


# generated cases

def check_twiddle():
    words = model.read_hex(os.path.join(CASES, "twiddle.hex"))
    cosine, sine = model.twiddle_tables()
    expected = [((c & 0xFFFF) << 16) | (s & 0xFFFF) for c, s in zip(cosine, sine)]
    check("twiddle_table", words == expected, "%d words" % len(words))


def load_case(name, perturb):
    params = model.read_hex(os.path.join(CASES, name + ".params.hex"))
    words = model.read_hex(os.path.join(CASES, name + ".phy.hex"))
    samples = model.words_to_samples(words)
    if perturb == "boundary" and name == "drift_later":
        params[1] += 1
    if perturb == "stream" and name == "drift_earlier":
        samples = np.concatenate([[0], samples[:-1]])
    return params, words, samples


def check_stream(name, perturb):
    params, words, samples = load_case(name, perturb)
    settings = model.settings_from_params(params)
    data_symbols = params[6]
    ppm = model.wrap(params[9], 32)
    check(name + "_word_count", params[0] == len(words), "%d words" % len(words))

    run = model.run_chain(samples, settings, window_count=data_symbols + 1)
    lock = run["lock"]
    if lock is None:
        check(name + "_lock", False, "no lock")
        return
    corr = run["corr"]
    away = corr.copy()
    away[max(0, lock["position"] - 4):lock["position"] + 5] = -1
    check(name + "_boundary", lock["boundary"] == params[1],
          "boundary %d, expected %d" % (lock["boundary"], params[1]))
    check(name + "_threshold", away.max() < settings.threshold <= lock["peak"],
          "peak %d, threshold %d, largest elsewhere %d" % (lock["peak"], settings.threshold, away.max()))

    windows = run["windows"]
    check(name + "_windows", len(windows) == data_symbols + 1, "%d windows" % len(windows))
    spacing = all(b.start - a.start == model.SYMBOL + b.slip for a, b in zip(windows, windows[1:]))
    tags = all(w.tag == ((w.slip < 0) << 3 | (w.slip != 0) << 2 | (w.index & 3)) for w in windows)
    check(name + "_window_cutting", spacing and tags)

    later = sum(1 for w in windows if w.slip > 0)
    earlier = sum(1 for w in windows if w.slip < 0)
    check(name + "_slip_count", (later, earlier) == (params[7], params[8]),
          "later %d earlier %d, expected %d %d" % (later, earlier, params[7], params[8]))
    if ppm == 0:
        direction = later == 0 and earlier == 0
    elif ppm > 0:
        direction = later > 0 and earlier == 0
    else:
        direction = earlier > 0 and later == 0
    check(name + "_slip_direction", direction, "%d ppm" % ppm)

    moved = 0
    worst = 0.0
    for window in windows:
        moved += window.slip
        offset = model.SYMBOL * window.index * ppm * 1e-6 - moved
        worst = max(worst, abs(window.tau / model.ONE_SAMPLE - offset))
    check(name + "_tracking", worst < 0.25, "max |tau - true offset| %.3f sample" % worst)

    if name == "nodrift":
        expected = model.read_hex(os.path.join(CASES, "nodrift.eq.hex"))
        if perturb == "eq":
            expected[1000] ^= 1 << 100
        produced = [beat for window in windows for beat in window.eq_beats]
        mismatch = [n for n, (a, b) in enumerate(zip(produced, expected)) if a != b]
        check("nodrift_equalizer", len(produced) == len(expected) and not mismatch,
              "%d beats, %d differ%s" % (len(expected), len(mismatch),
                                         ", first at beat %d" % mismatch[0] if mismatch else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--perturb", choices=("boundary", "stream", "eq"))
    options = parser.parse_args()

    check_vectoring()
    check_rotation()
    check_estimator()
    check_slow_drift()
    check_restarts()
    check_lost_window()
    check_plain_runs()
    check_reacquire()
    check_twiddle()
    for name in STREAMS:
        check_stream(name, options.perturb)

    print("%d checks, %d failed" % (len(passes) + len(failures), len(failures)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
