"""The run reset_sample extended by remaps around more sample resets, ten long and twelve at the minimum low, for model/make_cases.py."""

import pathlib
import tempfile

import channelizer_model as model
import make_cases as cases

# Placed at a sample reset and never applied. The testbench measures where
# the word lands against rst_sample_n and judges its event from that.
AT_RESET = 4

# Fabric phase of the fall (ns), remaps waiting in the FIFO, and how late the
# fall comes after the clk_sample falling edge (sixteenths of a period).
# clk_sample rises half a period after it falls, so 7 and 9 put the fall
# 0.46 ns before and after a rising edge.
RESETS = (
    (0.5, False, 0),
    (0.5, True, 7),
    (2.5, False, 9),
    (2.5, True, 3),
    (5.0, False, 13),
    (5.0, True, 0),
    (7.5, False, 7),
    (7.5, True, 15),
    (9.5, False, 9),
    (9.5, True, 5),
)
OFFSETS = range(-2, 7)
QUEUED_OFFSETS = (-5, -4)
RESET_LINES = range(12, 42, 2)
EPOCH_FRAMES = 26
RECOVERY_FRAME = 20

# The start values of the bench's clocks can move the sample grid 7.35 ns
# earlier and the fabric grid 10 ns earlier. A rise that comes at most this
# long before a fabric edge keeps that edge the first one after the rise when
# the sample grid moves.
RISE_LEAD_NS = cases.FABRIC_PERIOD_NS - cases.SAMPLE_PERIOD_NS


def port_time(line, sixteenths=0):
    """rst_sample_n of sample line `line` changes at this time when both clocks start low."""
    return cases.sample_drive(line) + sixteenths * cases.SAMPLE_PERIOD_NS / 16


def fabric_phase(time_ns):
    return (time_ns - cases.FABRIC_FIRST_EDGE_NS) % cases.FABRIC_PERIOD_NS


def samples_for_phase(run, target, sixteenths, skip=0):
    """Samples to add so that a reset starting `skip` lines after them falls closest to `target` ns after a fabric edge."""
    best = None
    for count in range(100):
        phase = fabric_phase(port_time(run.line() + 2 * count + skip, sixteenths))
        error = abs(phase - target)
        if best is None or error < best[0] - 1e-9:
            best = (error, count)
    return best[1]


def reset_length(start):
    for length in RESET_LINES:
        lead = cases.FABRIC_PERIOD_NS - fabric_phase(port_time(start + length))
        if 0.2 < lead <= RISE_LEAD_NS - 0.2:
            return length
    raise cases.CaseError(f"no reset length at line {start} puts the rise just before a fabric edge")


def base_attempt(folder):
    """The attempt that model/make_cases.py takes for reset_sample, written into `folder`."""
    for attempt in range(40):
        try:
            cases.write_run(cases.reset_sample(attempt), folder)
            return attempt
        except cases.CaseError as error:
            if not any(text in str(error) for text in cases.RETRY):
                raise
            last = error
    raise cases.CaseError(f"reset_sample: no attempt works, the last said: {last}")


def build(attempt, extra):
    run = cases.reset_sample(attempt)
    run.title = "sample reset alone in mid-traffic, accesses in the first cycles after it, remaps at ten more falls and at twelve at the minimum low time"
    base_epochs = len(run.alignment.epochs)
    run.samples(extra)

    resets = []
    for phase, queued, sixteenths in RESETS:
        run.samples(samples_for_phase(run, phase, sixteenths))
        length = reset_length(run.line())
        start = cases.reset_then_strobe(run, length)
        resets.append((start, length, queued, sixteenths))
        run.samples(16 * EPOCH_FRAMES)

    minimum = []
    for phase, queued in MINIMUM_RESETS:
        run.samples(samples_for_phase(run, phase, 0, skip=1))
        minimum.append((minimum_reset_then_strobe(run), queued))
        run.samples(16 * MINIMUM_EPOCH_FRAMES)
    run.align()
    if len(run.alignment.epochs) != base_epochs + len(RESETS) + len(MINIMUM_RESETS):
        raise cases.CaseError("reset_sample: a reset did not start an epoch of its own")

    # Recovery remap in the epoch of each reset, applied well after the flush
    for epoch in range(base_epochs, base_epochs + len(RESETS)):
        run.remap(epoch, RECOVERY_FRAME, 24, 0, [cases.fragment(4, 9)], f"bins 24-27 to slots 9-12 in epoch {epoch}")

    # Offsets count fabric edges from the first one after the fall, and the
    # word of fabric cycle n is on bus_in at edge n + 1.
    window = []
    falls = []
    for index, (start, length, queued, sixteenths) in enumerate(resets):
        first_edge = cases.first_fabric_cycle_after(port_time(start, sixteenths))
        falls.append((start, sixteenths))
        if queued:
            for offset in QUEUED_OFFSETS:
                word = model.remap_word(16 + 2 * (offset + 5), 0, [cases.fragment(2, 3)], run.beam)
                run.word(first_edge + offset - 1, word, f"queued at reset {index}, offset {offset}")

        # Bins 2k and 2k + 1 move to slots 2k + 17 and 2k + 18 for the word at offset k - 2
        for offset in OFFSETS:
            first_bin = 2 * (offset + 2)
            word = model.remap_word(first_bin, 0, [cases.fragment(2, first_bin + 17)], run.beam)
            window.append((first_edge + offset - 1, word, f"reset {index}, offset {offset}"))

        # The first two edges after the rise
        rise_edge = cases.first_fabric_cycle_after(port_time(start + length))
        for step in range(2):
            word = model.remap_word(20 + 2 * step, 0, [cases.fragment(2, 7 + 2 * step)], run.beam)
            window.append((rise_edge + step - 1, word, f"reset {index}, edge {step + 1} after the rise"))
        if rise_edge <= first_edge + max(OFFSETS):
            raise cases.CaseError(f"reset {index} ends before its last window remap")

    minimum_windows(run, base_epochs + len(RESETS), minimum, window, falls)
    return run, window, falls


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split("\n")[1:] if line]


def write_hex(path, values, digits):
    path.write_text("\n".join(cases.hex_lines(values, digits)) + "\n")


def write(run, window, falls, directory):
    report = cases.write_run(run, directory)

    # The window remaps are never applied, so they are left out of the model
    # and added to the bus entries afterwards.
    bus_file = directory / "bus.hex"
    entries = read_hex(bus_file)
    setup = read_hex(directory / "setup.hex")
    either = entries[setup[6]] if setup[6] != 0xFFFFFFFF else None
    taken = {(entry >> 136) & 0xFFFFFFFF for entry in entries}
    for cycle, word, note in window:
        if cycle in taken:
            raise cases.CaseError(f"window remap ({note}) shares fabric cycle {cycle} with another word")
        taken.add(cycle)
        entries.append((1 << 172) | (AT_RESET << 168) | (cycle << 136) | word)
    entries.sort(key=lambda entry: (entry >> 136) & 0xFFFFFFFF)
    write_hex(bus_file, entries, 44)

    setup[1] = len(entries)
    if either is not None:
        setup[6] = entries.index(either)
    write_hex(directory / "setup.hex", setup, 8)

    # Bits 31:28 of a sample line hold the late fall in sixteenths
    sample_file = directory / "samples.hex"
    lines = read_hex(sample_file)
    for start, sixteenths in falls:
        lines[start] |= sixteenths << 28
    write_hex(sample_file, lines, 8)
    return report


def check_base(base, directory):
    """The base run's stimulus and results must stand unchanged at the start of the extended one."""
    for name in ("samples.hex", "bus.hex", "frames.hex", "frames_dropped.hex", "slips.hex"):
        alone = read_hex(base / name)
        extended = read_hex(directory / name)
        if extended[:len(alone)] != alone:
            raise SystemExit(f"{name} of the extended run does not begin with the base run's")
    alone = read_hex(base / "setup.hex")
    extended = read_hex(directory / "setup.hex")
    for index in (2, 6, 7, 8, 10, 11):
        if alone[index] != extended[index]:
            raise SystemExit(f"setup line {index} differs from the base run's")
    alone = read_hex(base / "epochs.hex")
    extended = read_hex(directory / "epochs.hex")
    for first, second in zip(alone, extended):
        if first >> 96 != second >> 96 or (first >> 32) & 0xFFFFFFFF != (second >> 32) & 0xFFFFFFFF:
            raise SystemExit("the base run's epochs moved")
        if first & 0xFFFFFFFF > second & 0xFFFFFFFF:
            raise SystemExit("the base run's epochs lost frames")

def extend(directory, verbose=False):
    """Writes the extended reset_sample into `directory` and returns its report."""
    with tempfile.TemporaryDirectory() as scratch:
        base = pathlib.Path(scratch)
        attempt = base_attempt(base)
        for extra in range(40):
            try:
                run, window, falls = build(attempt, extra)
                report = write(run, window, falls, directory)
                break
            except cases.CaseError as error:
                if not any(text in str(error) for text in cases.RETRY):
                    raise
                last = error
        else:
            raise cases.CaseError(f"reset_sample: no placement of the window resets works, the last said: {last}")
        check_base(base, directory)

    if verbose:
        print(f"  reset_sample: base attempt {attempt}, {extra} samples before the window resets")
        for cycle, word, note in window:
            print(f"  {cycle:6d} {note}")
    return report


# Minimum reset
# rst_sample_n is low for one sample line, exactly one clk_sample period. Each
# entry gives the fabric phase of the fall (ns) and whether two remaps wait
# in the FIFO when it comes.
MINIMUM_RESETS = (
    (0.4, False),
    (0.9, True),
    (1.4, False),
    (1.9, True),
    (2.3, False),
    (3.3, True),
    (4.3, False),
    (5.3, True),
    (6.3, False),
    (8.0, True),
    (9.0, False),
    (9.6, True),
)
MINIMUM_EPOCH_FRAMES = 22
EDGE_CLEARANCE_NS = 0.2


def minimum_reset_then_strobe(run):
    """A one-line reset on the idle line after the next sample, and the strobe in the first cycle after it ends."""
    if run.line() % 2:
        raise cases.CaseError(f"{run.name}: reset must follow a sample")
    start = run.line() + 1
    strobe_index = run.origin + 32 * ((run.index - run.origin) // 32 + 2)
    run.index = strobe_index - 2
    run.samples(2)
    run.sample_reset(start, 1)
    return start


def judged_edges_after_rise(start):
    """Fabric edges after the rise of a one-line reset that the bench judges as inside the reset in every clock grid."""
    fall = port_time(start)
    rise = port_time(start + 1)

    # The fall and rise must stay clear of a fabric edge also when the
    # sample grid starts a period earlier.
    for name, time_ns in (("fall", fall), ("rise", rise), ("fall", fall - cases.SAMPLE_PERIOD_NS)):
        phase = fabric_phase(time_ns)
        if min(phase, cases.FABRIC_PERIOD_NS - phase) < EDGE_CLEARANCE_NS:
            raise cases.CaseError(f"reset at line {start}: its {name} comes {phase:.2f} ns after a fabric edge")

    # The rise moves 7.35 ns earlier with the sample grid, and a word at the
    # second edge after it must stay within 20 ns of it.
    lead = cases.FABRIC_PERIOD_NS - fabric_phase(rise)
    return 2 if lead <= RISE_LEAD_NS - EDGE_CLEARANCE_NS else 1


def recovery_cycle(run, epoch, start):
    """First fabric cycle after the flush from which an idle loader applies a remap clear of every switch boundary."""
    safe = cases.first_safe_cycle_after_sample_reset(run, start, 1)
    for cycle in range(safe, safe + 32):
        _, margins = run.chain(epoch, cycle, 1)
        if margins[0] >= cases.MARGIN_CYCLES:
            return cycle
    raise cases.CaseError(f"{run.name}: no remap after the flush of the reset at line {start} clears the boundaries")


def minimum_windows(run, first_epoch, resets, window, falls):
    """Remaps around the one-line resets, whose epochs start at `first_epoch`."""
    for index, (start, queued) in enumerate(resets):
        epoch = first_epoch + index
        if run.alignment.epochs[epoch]["strobe_line"] != start + 3:
            raise cases.CaseError(f"{run.name}: the strobe after minimum reset {index} is not taken in its first cycle")
        falls.append((start, 0))

        # Offsets count fabric edges from the first one after the fall, and
        # the word of fabric cycle n is on bus_in at edge n + 1.
        first_edge = cases.first_fabric_cycle_after(port_time(start))
        rise_edge = cases.first_fabric_cycle_after(port_time(start + 1))
        if queued:
            for offset in QUEUED_OFFSETS:
                word = model.remap_word(16 + 2 * (offset + 5), 0, [cases.fragment(2, 3)], run.beam)
                run.word(first_edge + offset - 1, word, f"queued at minimum reset {index}, offset {offset}")

        # Bins 2k and 2k + 1 move to slots 2k + 17 and 2k + 18 for the k-th edge
        last_edge = rise_edge + judged_edges_after_rise(start) - 1
        for step, edge in enumerate(range(first_edge - 2, last_edge + 1)):
            word = model.remap_word(2 * step, 0, [cases.fragment(2, 2 * step + 17)], run.beam)
            if edge >= rise_edge:
                position = f"edge {edge - rise_edge + 1} after the rise"
            else:
                position = f"offset {edge - first_edge}"
            window.append((edge - 1, word, f"minimum reset {index}, {position}"))

        word = model.remap_word(24, 0, [cases.fragment(4, 9)], run.beam)
        run.word(recovery_cycle(run, epoch, start), word, f"bins 24-27 to slots 9-12 after minimum reset {index}")
