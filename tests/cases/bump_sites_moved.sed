# the first VSS pad's centre point moved 0.72 um north, off the site grid
s/\["M9", 23\.76, 45\.36\]/["M9", 23.76, 46.08]/
