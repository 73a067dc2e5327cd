# Two engines abutted and timed from their views
