#!/usr/bin/env python3
"""Document parse check"""

import argparse
import io
import sys

import docutils.core
import docutils.utils


def main():
    parser = argparse.ArgumentParser(description="Parse reStructuredText documents and fail on any warning")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    failed = 0
    for path in args.files:
        messages = io.StringIO()
        with open(path) as handle:
            text = handle.read()
        docutils.core.publish_doctree(text, source_path=path, settings_overrides={
            "warning_stream": messages, "report_level": docutils.utils.Reporter.INFO_LEVEL + 1,
            "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1})
        found = messages.getvalue().strip()
        if found:
            failed += 1
            print(f"check_docs: FAIL {path}")
            print("\n".join("    " + line for line in found.splitlines()[:12]))
        else:
            print(f"check_docs: {path} parses cleanly")
    print(f"check_docs: {len(args.files) - failed} of {len(args.files)} documents parse cleanly")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
