import os
import time

import pya

# ANSWER THE METAL PROCEDURE'S DIALOG
# The kit's metal fill procedure asks for its distances between fill squares
# in a dialog when it runs in a session with a main window, and keeps fixed
# wider ones in batch mode. This startup macro answers the dialog with
# FILL_DISTANCE on all five layers and ends the session once the procedure
# has written FILL_OUTPUT. Any other dialog ends it with exit code 1.
DISTANCE = os.environ["FILL_DISTANCE"]
OUTPUT = os.environ["FILL_OUTPUT"]
TIME_LIMIT_S = 900
state = {"answered": False, "size": -1, "ticks": 0, "start": time.time()}


def finish(code, message=None):
    if message:
        print("fill_distances: " + message)
    pya.Application.instance().exit(code)


def tick():
    state["ticks"] += 1
    widget = pya.QApplication.activeModalWidget()
    if widget is not None:
        title = widget.windowTitle
        if title == "Metal Fill Distances" and not state["answered"]:
            form = widget.layout
            for row in range(5):
                form.itemAt(2 * row + 1).widget().setText(DISTANCE)
            state["answered"] = True
            print("fill_distances: %s um on Metal1 to Metal5" % DISTANCE)
            widget.accept()
        elif title == "Tip":
            widget.reject()
        else:
            finish(1, "unexpected dialog '%s'" % title)
        return
    if not state["answered"]:
        if state["ticks"] > TIME_LIMIT_S:
            finish(1, "the procedure asked for no distances in %d s" % TIME_LIMIT_S)
        return
    # An output left by an earlier session must not end this one.
    written = os.path.exists(OUTPUT) and os.path.getmtime(OUTPUT) >= state["start"]
    size = os.path.getsize(OUTPUT) if written else -1
    if size > 0 and size == state["size"]:
        finish(0)
    state["size"] = size


timer = pya.QTimer()
timer.interval = 1000
timer.timeout = tick
timer.start()
pya.fill_distances_timer = timer
