+arrival_points=1
