#!/usr/bin/env python3
"""Parse every reStructuredText document and fail on any warning or error."""
import io
import sys

import docutils.core
import docutils.utils


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_docs.py FILE.rst...")
    failed = 0
    for path in sys.argv[1:]:
        with open(path) as f:
            source = f.read()
        messages = io.StringIO()
        try:
            docutils.core.publish_string(source, source_path=path, writer_name="null",
                                         settings_overrides={"report_level": 2, "halt_level": 5,
                                                             "warning_stream": messages})
        except docutils.utils.SystemMessage as error:
            messages.write(str(error))
        text = messages.getvalue().strip()
        if text:
            failed += 1
            print(f"FAIL {path}\n{text}")
        else:
            print(f"ok   {path}")
    print(f"{len(sys.argv) - 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
