# ============================================================================
# case_file.py : reader, writer and replay of testbench case files
# ============================================================================

from dataclasses import dataclass, field

import rdoq_model as model


@dataclass
class CaseTu:
    header: model.TuHeader
    input_beats: list
    output_beats: list
    note: str = ""


@dataclass
class CaseFile:
    comments: list = field(default_factory=list)
    scale: dict = field(default_factory=dict)
    dequant: dict = field(default_factory=dict)
    rates: dict = field(default_factory=dict)
    snapshots: dict = field(default_factory=dict)
    tus: list = field(default_factory=list)


class CaseFormatError(ValueError):
    pass


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def format_case_file(case):
    lines = [f"# {comment}" for comment in case.comments]

    for qp in sorted(case.scale):
        lines.append(f"S {qp:02x} {case.scale[qp]:04x} {case.dequant[qp]:08x}")
    for address in sorted(case.rates):
        lines.append(f"R {address:02x} {case.rates[address]:064x}")
    for address in sorted(case.snapshots):
        lines.append(f"P {address:02x} {case.snapshots[address]:016x}")

    for tu in case.tus:
        header = tu.header
        if tu.note:
            lines.append(f"# {tu.note}")
        lines.append(f"T {header.size} {header.qp:02x} {header.chroma} {header.snapshot:02x}")
        lines.extend(f"C {data:032x}" for data in tu.input_beats)
        for beat in tu.output_beats:
            lines.append(f"L {beat.data:024x} {beat.group_end} {beat.group_coded} {beat.tu_end} "
                         f"{beat.tu_coded} {beat.last_pos:03x} {beat.cost:08x}")

    lines.append("X")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

FIELD_COUNTS = {"S": 4, "R": 3, "P": 3, "T": 5, "C": 2, "L": 8, "X": 1}
HEX_WIDTHS = {"S": (2, 4, 8), "R": (2, 64), "P": (2, 16), "T": (1, 2, 1, 2), "C": (32,),
              "L": (24, 1, 1, 1, 1, 3, 8)}


def parse_fields(record, fields, number):
    values = []
    for text, width in zip(fields, HEX_WIDTHS[record]):
        if len(text) != width:
            raise CaseFormatError(f"line {number}: field '{text}' of {record} must have {width} hex digits")
        try:
            values.append(int(text, 16))
        except ValueError:
            raise CaseFormatError(f"line {number}: '{text}' is not hex") from None
    return values


def check_tu_complete(tu, number):
    if tu is None:
        return
    width = model.tu_width(tu.header.size)
    if len(tu.input_beats) != width * width // 8:
        raise CaseFormatError(f"line {number}: TU has {len(tu.input_beats)} C records, "
                              f"expected {width * width // 8}")
    if len(tu.output_beats) != width * width // 8:
        raise CaseFormatError(f"line {number}: TU has {len(tu.output_beats)} L records, "
                              f"expected {width * width // 8}")


def parse_case_file(text):
    case = CaseFile()
    tu = None
    ended = False

    for number, line in enumerate(text.splitlines(), start=1):
        if line.startswith("#"):
            if not case.tus and tu is None:
                case.comments.append(line[1:].strip())
            continue
        if not line.strip():
            raise CaseFormatError(f"line {number}: empty line")
        if ended:
            raise CaseFormatError(f"line {number}: record after X")

        fields = line.split(" ")
        record = fields[0]
        if record not in FIELD_COUNTS:
            raise CaseFormatError(f"line {number}: unknown record '{record}'")
        if len(fields) != FIELD_COUNTS[record]:
            raise CaseFormatError(f"line {number}: {record} needs {FIELD_COUNTS[record] - 1} fields")
        values = parse_fields(record, fields[1:], number) if record != "X" else []

        if record in "SRP" and case.tus:
            raise CaseFormatError(f"line {number}: {record} record after the first T")
        if record in "CL" and tu is None:
            raise CaseFormatError(f"line {number}: {record} record before any T")
        if record == "C" and tu.output_beats:
            raise CaseFormatError(f"line {number}: C record after the TU's L records")

        if record == "S":
            case.scale[values[0]] = values[1]
            case.dequant[values[0]] = values[2]
        elif record == "R":
            case.rates[values[0]] = values[1]
        elif record == "P":
            case.snapshots[values[0]] = values[1]
        elif record == "T":
            check_tu_complete(tu, number)
            tu = CaseTu(model.TuHeader(*values), [], [])
            case.tus.append(tu)
        elif record == "C":
            tu.input_beats.append(values[0])
        elif record == "L":
            tu.output_beats.append(model.OutputBeat(*values))
        else:
            check_tu_complete(tu, number)
            ended = True

    if not ended:
        raise CaseFormatError("file does not end with X")
    return case


def read_case_file(path):
    with open(path) as handle:
        return parse_case_file(handle.read())


# ----------------------------------------------------------------------------
# Replay through the model
# ----------------------------------------------------------------------------

def replay(case):
    mismatches = []
    for number, tu in enumerate(case.tus):
        header = tu.header
        qp = model.effective_qp(header.qp)
        if qp not in case.scale:
            mismatches.append(f"TU {number}: no S record for qp {qp}")
            continue
        if header.snapshot not in case.snapshots:
            mismatches.append(f"TU {number}: no P record for snapshot {header.snapshot:02x}")
            continue
        addresses = {model.rate_address(header.size, header.chroma, group.group_class)
                     for group in model.tu_groups(header.size)}
        missing = sorted(addresses - set(case.rates))
        if missing:
            mismatches.append(f"TU {number}: no R record for addresses {missing}")
            continue

        coefficients = model.coefficients_from_beats(header.size, tu.input_beats)
        result = model.run_tu(header, coefficients, case.scale, case.dequant, case.rates,
                              case.snapshots[header.snapshot])
        if result.input_beats != tu.input_beats:
            mismatches.append(f"TU {number}: C records do not repack to themselves")
        mismatches.extend(f"TU {number}: {text}"
                          for text in model.beat_mismatches(tu.output_beats, result.output_beats))
    return mismatches
