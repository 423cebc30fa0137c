import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
head_end = text.index(");")
head = re.sub(r",\s*%s\b" % re.escape(port), "", text[:head_end])
head = re.sub(r"\(\s*%s\s*,\s*" % re.escape(port), "(", head)
body = text[head_end:]
body, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"\1wire\2 %s;" % port, body, count=1, flags=re.M)
if count != 1:
    sys.exit("drop_port: no output %s in %s" % (port, source))
open(target, "w").write(head + body)
