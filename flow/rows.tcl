# removes rows under the memories; the kit has no tap or end cells. Reads and writes the floorplan database.
cut_rows
