import argparse
import re
import sys

CHECK = "mbist_fault"
RESULT_FAIL = 2
FLAG_BITS = 25
PLANTED = re.compile(r"^sram_stuck: bit (\d+) of word (\d+) held at ([01]) in (\S+)$")
STATUS = re.compile(r"^MBIST_STATUS ([0-9a-fA-F]{8}) after \d+ reads$")
EXPECTED_FAILURE = "BENCH FAIL: BIST result 2, expected 1 "


class FaultError(Exception):
    pass


def judge(log, status, sram, flag):
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]

    # PLANTED BIT
    planted = [match for match in map(PLANTED.match, lines) if match]
    if len(planted) != 1:
        raise FaultError(f"the SRAM models planted {len(planted)} stuck bits, one is expected, see {log}")
    path = planted[0].group(4)
    if not path.replace("\\", "").endswith(sram):
        raise FaultError(f"the stuck bit went into {path}, not {sram}")

    # TESTBENCH VERDICT
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        raise FaultError(f"the run ended without a BENCH line (exit {status}), see {log}")
    if verdicts[0] == "BENCH PASS":
        raise FaultError("the testbench passed with the stuck bit")
    if not verdicts[0].startswith(EXPECTED_FAILURE):
        raise FaultError(f"the testbench failed on something else: {verdicts[0]}")

    # STATUS WORD
    words = [match.group(1) for match in map(STATUS.match, lines) if match]
    if not words:
        raise FaultError(f"no MBIST_STATUS line before the failure, see {log}")
    word = int(words[-1], 16)
    result = (word >> 28) & 0x7
    flags = word & ((1 << FLAG_BITS) - 1)
    if result != RESULT_FAIL:
        raise FaultError(f"MBIST_STATUS {words[-1]} gives result {result}, not FAIL")
    if flags != 1 << flag:
        raise FaultError(f"MBIST_STATUS {words[-1]} flags {flags:07x}, only flag {flag} ({1 << flag:07x}) expected")
    return words[-1], verdicts[0], planted[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the testbench's mbist run with the stuck bit")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--sram", required=True, help="instance path that the stuck bit was planted in")
    parser.add_argument("--flag", type=int, required=True, help="fail flag of that SRAM in MBIST_STATUS")
    arguments = parser.parse_args()

    try:
        word, verdict, planted = judge(arguments.log, arguments.status, arguments.sram, arguments.flag)
    except (FaultError, OSError) as error:
        print(f"{CHECK} FAIL: {error}")
        return 1
    print(f"{CHECK}: {planted.group(0)}")
    print(f"{CHECK}: {verdict}")
    print(f"{CHECK} PASS: MBIST_STATUS {word}, result FAIL with flag {arguments.flag} alone, for the stuck bit in "
          f"{arguments.sram}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
