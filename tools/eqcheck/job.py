import sys


def quote(words):
    return ", ".join("'%s'" % word for word in words.split())


template, result = sys.argv[1:3]
values = dict(argument.split("=", 1) for argument in sys.argv[3:])
for key in ("LIBS", "CLOCKS"):
    values[key] = quote(values[key])
text = open(template).read()
for key, value in values.items():
    text = text.replace("@%s@" % key, value)
if "@" in text:
    sys.exit("job: a key of the template was left unset")
open(result, "w").write(text)
