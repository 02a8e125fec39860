import os
import sys


def could_not_run(reason):
    print(f"CHECK docs FAIL could not run: {reason}")
    sys.exit(2)


try:
    import docutils
    import docutils.core
    from docutils.readers import standalone
except ImportError:
    could_not_run("docutils is not installed (Debian package python3-docutils)")

WARNING = 2

paths = sys.argv[1:]
if not paths:
    could_not_run("no documents given")
texts = {}
for path in paths:
    if not os.path.isfile(path):
        could_not_run(f"{path} does not exist")
    try:
        with open(path, encoding="utf-8") as handle:
            texts[path] = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        could_not_run(f"{path} cannot be read: {error}")
    if not texts[path].strip():
        could_not_run(f"{path} is empty")


# The reporter hands every message to its observers, whatever the report
# level, so the stream is silenced and nothing is lost.
class Reader(standalone.Reader):
    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


# PARSE
settings = {
    "report_level": 5,
    "halt_level": 5,
    "warning_stream": open(os.devnull, "w"),
    "input_encoding": "utf-8",
}
failed_files = 0
count = 0
for path, text in texts.items():
    messages = []
    try:
        docutils.core.publish_doctree(text, source_path=path, reader=Reader(messages),
                                      settings_overrides=settings)
    except Exception as error:
        could_not_run(f"docutils stopped on {path}: {error!r}")
    found = [message for message in messages if message["level"] >= WARNING]
    for message in found:
        level = message.get("type", str(message["level"]))
        line = message.get("line", "?")
        text = message.children[0].astext() if message.children else message.astext()
        print(f"docs: {message.get('source', path)}:{line}: ({level}) {' '.join(text.split())}")
    if found:
        failed_files += 1
        count += len(found)

# RESULT
summary = f"{len(texts)} files, docutils {docutils.__version__}"
if failed_files:
    print(f"CHECK docs FAIL {count} message(s) at warning level or above in {failed_files} of {summary}")
    sys.exit(1)
print(f"CHECK docs PASS {summary} parse without warnings")
